-- Register port handshake

const
  ACK_SYNC_RESET_VALUE: true;
  CORE_RESET_KEEPS_HANDSHAKE: true;
  RESETS_PER_SIDE: 2;
  CLEARED: 4;

type
  Generation: 0..3;
  Response: 0..CLEARED;
  PortState: enum { Flush, Idle, Requesting, Acked, Releasing };
  MasterState: enum { MasterIdle, MasterRequest, MasterRelease };
  SyncStage: 1..2;

var
  -- master, on the management clock
  master: MasterState;
  reg_req: boolean;
  generation: Generation;

  -- register port, on the management clock
  port: PortState;
  request: boolean;
  held: Generation;
  reg_ack: boolean;
  answer: Response;
  ack_sync: array [SyncStage] of boolean;
  mgmt_in_reset: boolean;
  mgmt_resets_left: 0..RESETS_PER_SIDE;

  -- control registers, on the core clock
  request_sync: array [SyncStage] of boolean;
  acknowledge: boolean;
  response: Response;
  core_in_reset: boolean;
  core_resets_left: 0..RESETS_PER_SIDE;

  -- reference
  last_performed: Generation;
  core_reset_since_perform: boolean;

-- two-flop synchronizer; the first flop may resolve to the old value
procedure Synchronize(var sync: array [SyncStage] of boolean; input: boolean; late: boolean);
begin
  sync[2] := sync[1];
  if !late then
    sync[1] := input;
  endif;
end;

procedure ResetManagement();
begin
  master := MasterIdle;
  reg_req := false;
  port := Flush;
  request := false;
  reg_ack := false;
  undefine answer;
  ack_sync[1] := ACK_SYNC_RESET_VALUE;
  ack_sync[2] := ACK_SYNC_RESET_VALUE;
end;

procedure ResetCore();
begin
  core_reset_since_perform := true;
  if !CORE_RESET_KEEPS_HANDSHAKE then
    request_sync[1] := false;
    request_sync[2] := false;
    acknowledge := false;
    response := CLEARED;
  endif;
end;

-- perform the held access and acknowledge it
procedure Perform();
begin
  assert isundefined(last_performed) | last_performed != held | core_reset_since_perform
    "access performed twice for one request";
  last_performed := held;
  core_reset_since_perform := false;
  response := held;
  acknowledge := true;
end;

ruleset late: boolean; master_moves: boolean do
  rule "management clock edge"
    !mgmt_in_reset & (!late | ack_sync[1] != acknowledge)
  ==>
  var acknowledged: boolean;
  var flushed: boolean;
  var master_request: boolean;
  var port_ack: boolean;
  begin
    acknowledged := ack_sync[2];
    flushed := !ack_sync[1] & !ack_sync[2];
    master_request := reg_req;
    port_ack := reg_ack;
    Synchronize(ack_sync, acknowledge, late);

    -- step the port
    switch port
    case Flush:
      if flushed then
        port := Idle;
      endif;

    case Idle:
      assert !acknowledged "acknowledge rose with no request";
      if master_request then
        request := true;
        held := generation;
        port := Requesting;
      endif;

    case Requesting:
      if acknowledged then
        assert response = held & held = generation
          "acknowledge answered a request with another access's data";
        reg_ack := true;
        answer := response;
        port := Acked;
      endif;

    case Acked:
      -- A core reset that clears the acknowledge shows up here as a fall
      -- while the request is still high.
      if !acknowledged & CORE_RESET_KEEPS_HANDSHAKE then
        error "acknowledge fell before the request";
      endif;
      if !master_request then
        request := false;
        reg_ack := false;
        undefine answer;
        port := Releasing;
      endif;

    case Releasing:
      if !acknowledged then
        port := Idle;
      endif;
    endswitch;

    -- step the master
    if master_moves then
      switch master
      case MasterIdle:
        if !port_ack then
          reg_req := true;
          generation := (generation + 1) % 4;
          master := MasterRequest;
        endif;
      case MasterRequest:
        if port_ack then
          reg_req := false;
          master := MasterRelease;
        endif;
      case MasterRelease:
        if !port_ack then
          master := MasterIdle;
        endif;
      endswitch;
    endif;
  end;
end;

ruleset late: boolean do
  rule "core clock edge"
    (!late | request_sync[1] != request)
    & (!core_in_reset | CORE_RESET_KEEPS_HANDSHAKE)
  ==>
  var requested: boolean;
  begin
    requested := request_sync[2];
    if !request_sync[2] & request_sync[1] & acknowledge then
      error "request rose while acknowledge high";
    endif;
    Synchronize(request_sync, request, late);

    -- perform once per request, lower the acknowledge after it
    if requested & !acknowledge & !core_in_reset then
      Perform();
    elsif !requested & acknowledge then
      acknowledge := false;
    endif;
  end;
end;

rule "management reset"
  !mgmt_in_reset & mgmt_resets_left > 0
==>
begin
  mgmt_resets_left := mgmt_resets_left - 1;
  mgmt_in_reset := true;
  ResetManagement();
end;

-- A management reset lasts at least four management cycles, which is far
-- longer than the request synchronizer, so the core has seen the request
-- low before the port leaves reset.
rule "management reset ends"
  mgmt_in_reset & !request_sync[1] & !request_sync[2]
==>
begin
  mgmt_in_reset := false;
end;

rule "core reset"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  ResetCore();
end;

rule "core reset ends"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

startstate "both domains after reset"
begin
  ResetManagement();
  generation := 0;
  undefine held;
  mgmt_in_reset := false;
  mgmt_resets_left := RESETS_PER_SIDE;
  request_sync[1] := false;
  request_sync[2] := false;
  acknowledge := false;
  response := CLEARED;
  core_in_reset := false;
  core_resets_left := RESETS_PER_SIDE;
  undefine last_performed;
  core_reset_since_perform := false;
end;

liveness "every request is answered"
  master != MasterRequest | reg_ack;

liveness "the port returns to idle"
  port = Idle;
