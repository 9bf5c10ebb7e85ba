Protocol models
===============

Two Murphi models check the ordering rules of the block before and beside
the RTL. ``model/entry_update.m`` follows the write unit's entry update
through the pipeline, cycle by cycle. ``model/register_handshake.m``
follows the four-phase register handshake between the management and the
core clock. Both are checked with Rumur. Run them with ``make model``,
which calls ``model/run.sh``. The script builds each model and its
deliberate-failure variants under ``build/model/``, prints each result as
it goes, and exits non-zero on any unexpected result, on a build error or
when a check runs past five minutes. CI runs the script as one step with
``MODEL_THREADS=1``, which took 75 s.

Entry update model
------------------

The model holds one way of two blocks (L = 2) at one row, which is the
smallest table in which a lookup can meet a half-written entry. Each step
is one rising edge of ``core_clk``. In every step a key can be sampled or
not, the write port can complete an operation, and the SRAM performs the
one access that the pipeline puts on it.

The state is the hardware's own, with a reference model beside it:

================================  ============================================
state                             contents
================================  ============================================
head word                         valid, segment 0, version, action pointer,
                                  uncorrectable
tail word                         valid, segment 1, version
lookup stages 1 to 3              key present, key, allowed table views
write unit command register       command kind, segment, version, valid bit,
                                  action pointer
block command register            copy of the above, one edge later
SRAM output, readback register    head word read by the write unit
write unit                        operation, step, staged key and action,
                                  new version, free cycles used
control                           ``enable``, ``clear_required``
reference                         the last three logical tables, whether the
                                  last operation has settled, version read
================================  ============================================

The timing is the baseline pipeline. A command loaded into the write
unit's register at edge t reaches the SRAM at t + 2, and the write unit
only loads one when stage 1 holds no looked-up key. A head read at edge s
is in the readback register at s + 1, so the first write that can use its
version reaches the SRAM at s + 4, which is R. The only stall is the wait
for a cycle without a lookup, and there is no bypass.

Two keys share segment 0 and differ in segment 1, with action pointers 1
and 2. The write port can install either key with either action pointer,
delete, or change the action pointer. A head read by the write unit can
return an uncorrectable word, and the head then reads uncorrectable to
lookups as well until it is written again. A core reset can fall between
any two edges. It keeps the SRAM contents, drops everything else, clears
``enable`` and sets ``clear_required``. A clear and then ``enable`` follow
as register writes. Versions run modulo 8, and the search reaches the wrap.

Each key is checked at its SRAM access against the tables that the
visibility rules allow for the edge at which it was sampled. Keys sampled
up to the edge of the operation's last transfer must see the table before
it, keys sampled after the first edge at which ``write_ready`` is sampled 1
must see the table after it, and keys in between may see either, or a miss
for an entry operation or delete. The design meets a stricter rule, in
which a key sampled at that edge itself sees the table after the
operation (*Kosciusko-EMT specification*, section "Command timing"); the
model checks the rule from the edge after.

===============================================  ===========================================
property                                         failure message
===============================================  ===========================================
a hit returns the action of a whole entry        lookup hit on a mixture of entries
a key that both allowed tables hold hits         live key missed
(as during an action update)
an operation ends within R + L + 1 = 7 free      operation did not end within its free cycles
SRAM cycles after its last transfer
an entry's head is written with v + 1 mod 8      head written out of version sequence
(1 after an uncorrectable read)
an action update keeps the version               action update changed the version
the head is written with the tail's version      head and tail versions differ after a commit
a valid head and its tail agree while the        valid head and tail agree when no operation
write unit is idle                               runs
a write command never meets a lookup             write command met a lookup in one SRAM cycle
no key is looked up before the clear             lookup enabled before the table was cleared
===============================================  ===========================================

Cover points confirm that the search reaches a version wrap from 7 to 0,
an action update with a live key under lookup, a commit that goes on after
an uncorrectable head, and a core reset that leaves a half-written entry.

What you need to know about the choices in this model:

* A head read with an uncorrectable word loses the entry. A lookup that
  reads the head while it is uncorrectable is allowed to miss, and after an
  action update on such a head the reference table holds no entry.
* Lookups are checked at the SRAM access. The stages after it only carry
  the result, so they are not modelled.
* The write unit raises ``write_ready`` in the cycle after it loads the
  last command of an operation. The model accepts the next operation at the
  first edge allowed, so it covers back-to-back operations.

The model leaves out L = 1 and L = 4, a mode change, more than one row,
the register port's indirect operations and their arbitration with the
write port, raw word writes, single-bit errors (corrected, so they change
nothing here), errors in the tail, an entry written with its valid bit
clear, and a clear started without a core reset.

Register handshake model
------------------------

The model holds the master, the register port and the core's control
registers, each side with its own two-flop synchronizer. Each clock edge
is a separate rule, so the two clocks run at any ratio. The first flop of
a synchronizer can keep its old value for one edge when its input has
changed. The master makes one request at a time and follows the four
phases. Each request carries a generation number (modulo 4) that only the
checker sees.

Each side reacts to the changes of its synchronized input, and a change
that its state does not expect is an error:

======  ==========================  ===============================================
side    state                       accepted change of the synchronized input
======  ==========================  ===============================================
port    Flush (after its reset)     any, leaves when both flops read 0
port    Idle                        none, a rising acknowledge is an error
port    Requesting                  acknowledge rises
port    Acked                       none, a falling acknowledge is an error
port    Releasing                   acknowledge falls
core    acknowledge low             request rises (perform) or falls (drop)
core    acknowledge high            request falls, a rising request is an error
======  ==========================  ===============================================

Either side can be reset at any time, up to twice each per run. A
management reset also returns the master to idle. The model assumes that
the core sees the request low before a management reset ends, which
holds because that reset lasts at least four management cycles.

===============================================  =================================================
property                                         failure message
===============================================  =================================================
an answer carries the data of the request it     acknowledge answered a request with another
answers                                          access's data
each access is performed at most once, or once   access performed twice for one request
more after a core reset
every request is answered (liveness)             every request is answered
the port returns to idle (liveness)              the port returns to idle
no state without progress                        deadlock
===============================================  =================================================

What you need to know about the choices in this model:

* The held address, write flag and write data are not cleared by a
  management reset. The core can still perform the access during the two
  core cycles in which its synchronizer shows the request high, and it must
  then see the values that the master gave.
* A core reset keeps the request synchronizer, the acknowledge register and
  the response data register. The core performs no access while it is in
  reset, and it lowers the acknowledge when the request falls, in reset or
  not. An access performed before a core reset is therefore answered with
  its own data and is not performed again. A request that arrives during
  the reset is performed after it. The last counterexample below shows why
  a core reset must not clear these registers. Because the request is low
  while the management domain is in reset, these registers are known after
  power-up when ``core_rst_n`` stays low until ``mgmt_rst_n`` has been low
  for four ``mgmt_clk`` cycles with ``mgmt_clk`` running (*Kosciusko-EMT
  interface*, section "Register port"). If the core leaves reset first, it
  can perform the access that the powered-up request names.

The model leaves out the address and data values, read data beyond its
generation, register side effects, and the time an access takes in the
core.

Results
-------

The runs use Rumur 2025.02.02 with two threads and a full search. Each
failing variant is the model with one constant switched, as named in the
counterexamples below.

========================================  ========  ==========  ========
run                                       result    states      time (s)
========================================  ========  ==========  ========
``entry_update``                          pass      654,060     10
``entry_update_stale_version``            fails     1,495,848   22
``entry_update_retry``                    fails     < 11,000    0.1
``register_handshake``                    pass      6,320       0.1
``register_handshake_ack_reset_0``        fails     359         0.0
``register_handshake_core_reset_clears``  fails     226         0.0
========================================  ========  ==========  ========

The stale-version run collects every error, so it searches the whole
space. The state count of a failing run depends on the thread schedule.

Counterexamples
---------------

Each counterexample is a testbench case.

**Tail written with a stale version.** With ``WAIT_FOR_HEAD_VERSION``
false, the write unit writes the tail in the first free cycle after the
head read, with the version that the readback register holds from the
previous read. Key (0, 0) is installed with action 1 and ends at version
1 after a read of version 0. Key (0, 1) is then installed with action 2.
Its tail is written with version 1 beside the head of (0, 0) at version 1,
and a lookup of (0, 1) hits with action 1. The version check at the head
write fails in the same run. Testbench case: back-to-back idle cycles, an
install of an entry that shares segment 0 with a live entry, and lookups
of the new key during the commit.

**Reread of an uncorrectable head.** With ``RETRY_UNCORRECTABLE_HEAD``
true, a head that reads uncorrectable on every read makes the commit write
it invalid and read it again for ever. Testbench case: inject a double
error into a head by raw word write with lookups disabled, update that
entry, and check that ``write_ready`` returns within the bound.

**Acknowledge synchronizer reset to 0.** With ``ACK_SYNC_RESET_VALUE``
false, a management reset falls while
the core holds the acknowledge high. The port's synchronizer reads 0, so
the port passes Flush at once and sees the old acknowledge rise in Idle,
where a new request would take it as its answer. Testbench case: a
management reset while an access is acknowledged, with the core clock
slowed, then an access in the first cycle after the reset.

**Core reset that clears the handshake.** With
``CORE_RESET_KEEPS_HANDSHAKE`` false, which is the rule as the interface
specification states it (section Register port), the port has its answer and is
in Acked. A core reset clears the acknowledge and the request
synchronizer. The master lowers its request, the port sees the
acknowledge already low and returns to Idle, and the core, which saw the
request still high after its reset, performs the access again and raises
the acknowledge. The port then meets an acknowledge that answers no
request, and a new request would take the data of the old one. In another
run the port takes the cleared response register as the answer when the
core reset falls between the acknowledge and the port's sampling of it.
Testbench case: a core reset while ``reg_ack`` is 1 and the master is
lowering ``reg_req``, followed by a read of a different register in the
first management cycle allowed.
