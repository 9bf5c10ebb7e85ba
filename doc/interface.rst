Kosciusko-EMT interface
=======================

This document gives what is seen at the ports and in the registers of
``exact_match_table``. It is written so that you can verify the block from
it alone. Sizes below are for the parameters in the table, with ``N`` for
``NUM_BLOCKS``.

Parameters
----------

======================  =======  ======================================================
parameter               default  meaning
======================  =======  ======================================================
``NUM_BLOCKS``          8        table blocks, one 256x128 SRAM each, 6 to 10
``PRE_SRAM_STAGES``     3        register stages from the key pins to the SRAM access
``POST_SRAM_STAGES``    1        register stages from the SRAM output to the compare
``SCAN_CHAINS``         8        scan chains; the last one is the management domain's
======================  =======  ======================================================

``W`` is ``$clog2(NUM_BLOCKS)``. The lookup latency is
``PRE_SRAM_STAGES + POST_SRAM_STAGES + 3``, which is 7 with the defaults.
Only the defaults are built into the layout. The other values exist so
that a pipeline stage can be added without touching the write unit.

Clocks and resets
-----------------

==============  =========  ==================================================
port            direction  description
==============  =========  ==================================================
``core_clk``    in         core clock, 1.05 GHz (952 ps)
``core_rst_n``  in         core reset, active low
``mgmt_clk``    in         management clock, 250 MHz, asynchronous to the core
``mgmt_rst_n``  in         management reset, active low
==============  =========  ==================================================

Each reset is passed through a two-stage synchronizer in its own domain,
and every flip-flop of that domain is reset synchronously from its output.
Call the first clock edge that samples the reset pin low ``E``, and the
first that samples it high again ``H``. The domain is *in reset* from the
edge after ``E`` up to and including edge ``H + 1``, and works normally
from edge ``H + 2``. Ready and acknowledge outputs fall right after edge
``E``, so no transfer is offered while the domain is in reset. A transfer
or key that was taken at edge ``E`` is dropped with the rest of the
domain's state. Hold a reset low for at least four cycles of its own
clock. The SRAM
contents are not reset.

Either reset can be applied alone while the other domain runs. What each
port does then is given with the port.

Key and result
--------------

==================  =========  ==========  ======================================
port                direction  width       description
==================  =========  ==========  ======================================
``key_valid``       in         1           a key is present in this cycle
``key_data``        in         416         the key
``key_tag``         in         12          packet tag, returned with the result
``result_valid``    out        1           a result is present in this cycle
``result_hit``      out        1           the key was found
``result_way``      out        ``W``       way that hit, 0 on a miss
``result_action``   out        12          action pointer of the hit, 0 on a miss
``result_tag``      out        12          the key's tag
==================  =========  ==========  ======================================

A key is sampled at every rising edge of ``core_clk`` at which
``key_valid`` is 1 and the core is not in reset. There is no flow control:
the block accepts a key in every cycle. A key sampled at edge ``n`` gives
its result on the outputs from edge ``n + 6`` until edge ``n + 7``, so the
receiver samples it at edge ``n + 7``, seven cycles later. In general the
receiver samples it at edge ``n`` plus the latency. The latency never
changes. Keys
sampled while the core is in reset give no result, and ``result_valid``
is 0 while the core is in reset.

A key is *looked up* when ``CONTROL.enable`` is 1 at the edge that
samples it. A key that is not looked up still gives a result at the same
latency, with its tag, ``result_hit`` = 0, ``result_way`` = 0 and
``result_action`` = 0, and it leaves its SRAM cycle free for the write
unit. When ``result_valid`` is 0 the other result outputs are 0.

The parser leaves at least one cycle in every sixteen without a key. The
block does not depend on that for correct results, only for the progress
of writes.

Chains and ways
---------------

``MODE.chain`` sets the chain length ``L`` to 1, 2 or 4. Way ``w`` is
the chain of blocks ``w*L`` to ``w*L + L - 1``, and there are
``floor(N/L)`` ways. Blocks beyond the last way are idle. The block at
position ``p`` of a chain stores key segment ``p``, which is
``key_data[104*p+103 : 104*p]``. Position 0 is the chain's *head*.

The *effective key* is ``key_data`` AND the key mask (``KEY_MASK``) AND a
mode mask that is 1 below bit ``104*L`` and 0 from it upwards.

Each block has a hash unit with its own polynomial and seed. The row of
way ``w`` is the CRC of the effective key computed by the unit of the
way's head block ``h = w*L``:

.. code-block:: text

   crc = SEED[h]
   for i = 415 down to 0:
       feedback = crc[7] xor key[i]
       crc = (crc << 1) mod 256
       if feedback: crc = crc xor POLY[h]
   row = crc

``POLY[b]`` is the low byte of the generator polynomial of unit ``b``.
Each is a distinct primitive polynomial of degree 8:

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
unit    0     1     2     3     4     5     6     7     8     9
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
POLY    1D    2B    2D    4D    5F    63    65    69    71    87
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Table words
-----------

Each SRAM word is 128 bits:

==========  ====================================================
bits        field
==========  ====================================================
103:0       key segment
106:104     version
107         valid
119:108     action pointer (written as 0 in tail blocks)
127:120     check bits
==========  ====================================================

The check bits form a Hsiao SEC-DED code over bits 119:0. Take the list of
8-bit values with three bits set, in increasing order, then those with five
bits set, in increasing order, then those with seven bits set, in
increasing order. Entry ``j`` of that list (120 entries) is the column of
data bit ``j``, and the column of check bit ``k`` (word bit ``120 + k``) is
``1 << k``. Check bit ``k`` is the XOR of the data bits whose column has
bit ``k`` set. On a read, the syndrome is the XOR of the columns of all
bits that read as 1. A zero syndrome is a clean word. A syndrome with an
odd number of ones equals exactly one column, and that bit is inverted
(a corrected error). A non-zero syndrome with an even number of ones is an
uncorrectable error. Corrected data is never written back.

Lookup result
-------------

For a looked-up key, every block ``b`` of every way reads the row of its
way and decodes its word. Block ``b`` at position ``p`` *matches* when its
word is valid, is not uncorrectable, and its (corrected) key segment
equals segment ``p`` of the effective key. Way ``w`` *hits* when every
block of its chain matches and every block's version equals the head's
version. ``result_hit`` is 1 when any way hits. ``result_way`` is the
lowest-numbered way that hits, and ``result_action`` is that way's head
action pointer.

Write port
----------

=======================  =========  ======  ==============================================
port                     direction  width   description
=======================  =========  ======  ==============================================
``write_valid``          in         1       a transfer is offered
``write_ready``          out        1       the write unit can take a transfer
``write_operation``      in         2       0 entry, 1 delete, 2 action update, 3 reserved
``write_way``            in         ``W``   target way
``write_row``            in         8       target row
``write_segment``        in         2       key segment carried by this transfer
``write_last``           in         1       this transfer ends the operation
``write_entry_valid``    in         1       valid bit of the new entry
``write_key``            in         104     key segment
``write_action``         in         12      action pointer
=======================  =========  ======  ==============================================

A transfer happens at each rising edge of ``core_clk`` at which
``write_valid`` and ``write_ready`` are both 1. ``write_ready`` is 1 only
when all of the following hold:

* the core is not in reset;
* no table clear is required or running (``STATUS.clear_required`` and
  ``STATUS.clear_running`` are 0);
* the staging buffer is not owned by the register port;
* no operation that ended with a transfer on this port is still waiting
  or running.

Operations:

* **Entry** (``write_operation`` = 0). Each transfer stores ``write_key``
  as segment ``write_segment`` of the staged entry. Segments at or above
  ``L`` are ignored. The transfer with ``write_last`` = 1 also samples
  ``write_way``, ``write_row``, ``write_action`` and ``write_entry_valid``
  and starts the commit. The entry is committed only if every segment from
  0 to ``L - 1`` was received since the buffer was last emptied. Otherwise
  the operation is dropped at its last transfer and ``FLAGS.entry_dropped``
  is set. The buffer is emptied by the end of a commit, by a drop (a
  ``MODE`` write, a clear, a delete or action update, an abandon) and by a
  core reset, so a sender that loses part of an entry to one of these
  never commits a mixture of old and new segments.
* **Delete** (``write_operation`` = 1, ``write_last`` = 1). Writes the
  head of ``write_way`` at ``write_row`` invalid. Other fields are not
  used, and any staged segments are dropped.
* **Action update** (``write_operation`` = 2, ``write_last`` = 1).
  Rewrites the head with its stored key segment, valid bit and version and
  the new ``write_action``. The tails are not touched, so a lookup of the
  entry hits throughout, with the old or the new action pointer. Staged
  segments are dropped.
* A delete or action update with ``write_last`` = 0, and any transfer with
  ``write_operation`` = 3, is taken and ignored.
* An operation on a way at or above ``floor(N/L)`` is taken and ignored.
  An incomplete entry is still dropped with ``FLAGS.entry_dropped``
  whatever its way, and a delete or action update with ``write_last`` = 1
  still drops any staged segments whatever its way.

The staging buffer belongs to the write port from its first accepted
transfer until its operation ends or the buffer is dropped, and to the
register port from its first accepted indirect staging command until that
operation ends or is abandoned. A drop empties the buffer and ends the
write port's ownership (``STATUS`` bit 4 falls).

Commit sequence
---------------

The write unit uses only SRAM cycles that carry no looked-up key. A
looked-up key always has its SRAM cycle. For an entry with ``L`` = 1 the
word is written in one free cycle with version 0. For ``L`` > 1:

1. The head word is read in a free cycle and decoded. Its version ``v`` is
   returned to the write unit.
2. From the first free cycle at least ``R`` cycles after the read, the
   tails are written one per free cycle, highest position first, with
   version ``v + 1`` (modulo 8). ``R`` is ``POST_SRAM_STAGES + 3``.
3. The head is written with version ``v + 1``, segment 0, the action
   pointer and ``write_entry_valid``.

Every tail carries the entry's valid bit (``write_entry_valid``). If the
head read is uncorrectable, the head is first written all zero (invalid,
version 0), and steps 2 and 3 follow with version 1. An action update reads
the head and rewrites it ``R`` or more cycles later. If that read is
uncorrectable, the head is written invalid with version 0. In both cases
``FLAGS.head_invalidated`` is set, so that software learns that the entry
was lost or rewritten from scratch. A delete writes
the head alone, all fields 0, in one free cycle. No operation reads a word
twice, so every operation ends within a bounded number of free cycles.

Visibility rules, which the testbench scoreboard checks:

* A key sampled at or before the edge of the operation's last transfer
  sees the table as it was before the operation.
* A key sampled after the first edge at which ``write_ready`` is
  sampled 1 again (or ``IND_STATUS.busy`` is read 0, for the register
  port) sees the table after the operation.
* A key sampled in between sees the old entry, no hit, or the new entry
  for an entry operation; the old or the new action pointer for an
  action update; the old entry or no hit for a delete. It never hits on a
  mixture of two entries.

The design meets a stricter form of the second rule for the write port:
a key sampled at the edge at which ``write_ready`` is first sampled 1
again after the last transfer already sees the table after the operation,
because that edge comes before the SRAM cycle of the operation's last
command and the key reaches the SRAM ``PRE_SRAM_STAGES`` cycles after it
(*Kosciusko-EMT specification*, section "Command timing"). The scoreboard
checks the rules as listed, from the edge after.

Register port
-------------

=============  =========  =====  ===========================================
port           direction  width  description
=============  =========  =====  ===========================================
``reg_req``    in         1      request, a level
``reg_write``  in         1      1 for a write, 0 for a read
``reg_addr``   in         8      word address
``reg_wdata``  in         32     write data
``reg_ack``    out        1      acknowledge, a level
``reg_rdata``  out        32     read data, valid while ``reg_ack`` is 1
=============  =========  =====  ===========================================

All register-port signals are timed to ``mgmt_clk``. The handshake has
four phases. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds them stable while ``reg_req`` is
1. The block performs the access in the core domain and raises
``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1,
and it is 0 after a write. The master then lowers ``reg_req``, and the
block lowers ``reg_ack``. The master raises the next request only after
it has seen ``reg_ack`` low. A round trip takes about eight management
cycles and a few core cycles.

Resets on the register port:

* While the management domain is in reset, ``reg_ack`` and ``reg_rdata``
  are 0 and requests are not taken. After it, the port takes a request
  only once it has seen the synchronized acknowledge from the core low, so
  an acknowledge that was raised before the reset never answers a new
  request. An access that the core had not performed when the management
  reset began is dropped. One that it had performed keeps its effect.
* While the core is in reset, a request waits. It is performed after the
  core leaves reset. An access that the core performed before the reset is
  answered once, with the data it read then, and is never performed again.
  To allow this, the core's request synchronizer, its acknowledge register
  and its response data register are not cleared by the core reset. They
  follow the request instead: the acknowledge falls when the synchronized
  request falls, also during a core reset, and the request is low while
  the management domain is in reset. These registers therefore have known
  values after power-up under the power-up rule below. The effect of a
  write that was performed before the reset is undone by the reset, as for
  any register.
* At power-up, keep ``core_rst_n`` low until ``mgmt_rst_n`` has been low
  for four ``mgmt_clk`` cycles with ``mgmt_clk`` running. If the core
  leaves reset first, the request that the management side powered up
  with can still be high, and the core performs that access, which no
  master made.
* A management reset clears the request but not the held address, write
  flag and write data, because the core can still perform the access in
  the two core cycles by which its synchronizer lags.

Registers
---------

All registers live in the core domain and are reset by the core reset.
Reads of unlisted addresses return 0, and writes to them are ignored.
Bits not listed read 0.

=========  =======================  =====  ==================================================
address    name                     type   fields
=========  =======================  =====  ==================================================
``0x00``   ``CONTROL``              RW     [0] ``enable``
``0x01``   ``MODE``                 RW     [1:0] ``chain``: 0 for L = 1, 1 for L = 2, 2 for L = 4
``0x02``   ``STATUS``               RO     [0] ``clear_required``, [1] ``clear_running``,
                                           [2] ``indirect_busy``, [3] staging owned by the
                                           register port, [4] staging owned by the write port
``0x03``   ``FLAGS``                W1C    [0] ``locked``, [1] ``enable_refused``,
                                           [2] ``indirect_refused``, [3] ``clear_refused``,
                                           [4] ``mode_refused``, [5] ``entry_dropped``,
                                           [6] ``head_invalidated``
``0x04``   ``COMMAND``              WO     [0] start a table clear; reads 0
``0x08``   ``SEED0``                RW     seeds of units 0 to 3, unit 0 in [7:0]
``0x09``   ``SEED1``                RW     seeds of units 4 to 7
``0x0A``   ``SEED2``                RW     seeds of units 8 and 9
``0x10``   ``KEY_MASK0`` to         RW     key mask bits 31:0 at ``0x10`` up to bits
``0x1C``   ``KEY_MASK12``                  415:384 at ``0x1C``
``0x20``   ``LOOKUP_COUNT``         RW     keys looked up
``0x21``   ``HIT_COUNT``            RW     lookups that hit
``0x22``   ``CORRECTED_COUNT``      RW     lookups in which a block of a way corrected an error
``0x23``   ``UNCORRECTABLE_COUNT``  RW     lookups in which a block of a way read an
                                           uncorrectable word
``0x24``   ``COMMIT_COUNT``         RW     entry, delete and action operations of either
                                           port that wrote the table; dropped and
                                           ignored ones are not counted
``0x25``   ``STARVED_COUNT``        RW     cycles in which the write unit waited for a free
                                           SRAM cycle and a lookup took it
``0x30``   ``IND_ADDR``             RW     [7:0] row, [11:8] block, [15:12] way, [17:16] segment
``0x31``   ``IND_CMD``              WO     [2:0] operation, [3] last, [4] entry valid;
                                           reads 0
``0x32``   ``IND_STATUS``           RO     [0] ``busy``, [1] last read corrected, [2] last
                                           read uncorrectable
``0x34``   ``IND_DATA0`` to         RW     128-bit data word, bits 31:0 at ``0x34``
``0x37``   ``IND_DATA3``
=========  =======================  =====  ==================================================

Seed bytes of units at or above ``N`` read 0, and writes to them are
ignored. Reset values: ``CONTROL`` 0, ``MODE`` 0, ``STATUS.clear_required`` 1,
seeds 0, key mask all ones, counters 0, everything else 0.

Configuration rules:

* Writing ``CONTROL.enable`` = 0 always takes effect. Writing 1 while a
  clear is required or running is refused and sets
  ``FLAGS.enable_refused``.
* ``MODE``, the seeds and the key mask can be written only while
  ``enable`` is 0. A write to them while it is 1 is ignored and sets
  ``FLAGS.locked``; for ``MODE`` it sets only ``locked``, whatever its
  value. A ``MODE`` write of 3 while ``enable`` is 0 is ignored and sets
  ``FLAGS.mode_refused``. A ``MODE`` write that is taken sets
  ``clear_required`` and drops any staged entry.
* ``COMMAND`` bit 0 starts a table clear when ``enable`` is 0, and is
  refused with ``FLAGS.clear_refused`` when it is 1. The clear waits for a
  running operation to end, drops any staged entry, and writes every row
  of every block with an all-zero word, all blocks in parallel, one row
  per free cycle. ``clear_running`` is 1 until the last row is written,
  and ``clear_required`` falls with it. Because nothing is looked up while
  ``enable`` is 0, a clear takes 256 core cycles. A clear command while a
  clear runs starts a second clear after the first.
* A counter counts up by one and wraps at 2^32. A write sets it. If a
  write and an increment fall in the same cycle, the written value is
  kept.

Indirect access
---------------

Write ``IND_ADDR`` and the ``IND_DATA`` words first, then ``IND_CMD``.
A command takes ``IND_ADDR`` and ``IND_DATA`` as they are when it is
written, and later writes to them do not change it. Every command is
posted: the register write is acknowledged at once, and
``IND_STATUS.busy`` is 1 until the operation ends. A command that is
refused sets ``FLAGS.indirect_refused`` and has no other effect. Access
``IND_DATA`` only while ``busy`` is 0: a read loads it word by word before
``busy`` falls, and a register write in the same cycle as a result word
wins.

=====  ==============  ===================================================================
code   operation       effect
=====  ==============  ===================================================================
0      read            reads word ``IND_ADDR.row`` of block ``IND_ADDR.block`` in a free
                       cycle. The corrected word goes to ``IND_DATA``, an
                       uncorrectable word as read, and the corrected and
                       uncorrectable flags to ``IND_STATUS``.
1      raw write       writes ``IND_DATA`` as the whole 128-bit word, check bits
                       included. Refused while ``enable`` is 1.
2      stage           stores ``IND_DATA[103:0]`` as segment ``IND_ADDR.segment``.
                       With ``IND_CMD.last`` it commits the entry to way
                       ``IND_ADDR.way`` and row ``IND_ADDR.row``, with action
                       ``IND_DATA[115:104]`` and valid bit ``IND_CMD.entry_valid``.
3      delete          as the write port's delete, to ``IND_ADDR.way`` and ``IND_ADDR.row``
4      action update   as the write port's, with action ``IND_DATA[115:104]``
5      abandon         drops the segments that the register port has staged. After
                       the last staging command it has no effect: the commit is
                       written whole and ``STATUS`` bit 3 stays 1 until it ends.
6, 7   none            refused
=====  ==============  ===================================================================

The corrected and uncorrectable flags of ``IND_STATUS`` keep the previous
read's values until the new read's word returns, and belong to the new
read once ``busy`` reads 0. A command other than abandon is refused while
``busy`` is 1. Codes 2 to
4 are refused while the write port owns the staging buffer or a clear is
required or running. A read or raw write to a block at or above ``N`` is
taken and does nothing.

Where requests meet
-------------------

===================================================  ==============================================
requests                                             outcome
===================================================  ==============================================
looked-up key and write unit on one SRAM cycle       the key has the cycle, the write unit waits
                                                     and ``STARVED_COUNT`` counts the cycle
write-port operation and register-port operation     one runs at a time. An operation runs from
both waiting                                         two edges after its last transfer or command
                                                     whenever none runs, also while it waits for
                                                     free SRAM cycles. Behind a running one, a
                                                     waiting clear starts first, then the register
                                                     port's, then the write port's. A running one
                                                     is never stopped.
indirect read of a row that a commit is writing      the read comes wholly before or wholly after
                                                     the commit, by which started first
staging by both ports                                the first owner keeps the buffer. The other
                                                     port waits (write) or is refused (register).
register write and counter increment in one cycle    the written value is kept
``MODE`` write while an operation runs               the operation ends with the chain length that
                                                     it started with. The clear that is then
                                                     required erases its entry.
clear command or ``MODE`` write against a            staged segments are dropped, so a later last
write-port entry                                     transfer sets ``entry_dropped``. An entry of
                                                     either port that was taken but has not
                                                     started is dropped without ``entry_dropped``.
                                                     A running entry commits, and the clear then
                                                     erases it. No entry taken before a clear
                                                     command survives it.
``CONTROL.enable`` change while keys arrive          each key follows ``enable`` as sampled with it
core reset alone, in mid-traffic                     pipeline and staged entry are dropped,
                                                     ``write_ready`` and ``result_valid`` fall,
                                                     a clear is required before lookups resume
management reset alone, with an access pending       see the register port resets above
===================================================  ==============================================

Scan
----

================  =========  ================  ==========================================
port              direction  width             description
================  =========  ================  ==========================================
``scan_enable``   in         1                 1 in scan shift
``scan_in``       in         ``SCAN_CHAINS``   chain inputs
``scan_out``      out        ``SCAN_CHAINS``   chain outputs, 0 until the chains are stitched
================  =========  ================  ==========================================

Hold ``scan_enable`` at 0 in functional mode. At 1 it enables every clock
gate and holds the SRAMs' chip enable and write enable off, so shifting
never changes the table. Chains ``0`` to ``SCAN_CHAINS - 2`` hold the
core domain's flip-flops and the last chain holds the management
domain's. Each scan cell has only an inverting output, so a chain can
invert. Functional outputs are undefined during shift.
