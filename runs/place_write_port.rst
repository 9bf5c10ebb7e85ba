First placement: write port and SRAM read stage
===============================================

The first placement of the full RTL ran with the flow of commit 8316dce on
the RTL before commit d6cc4ad, with ideal clocks and no timing repair.

.. code-block:: text

   Slow corner setup: WNS -292.7 ps, TNS -33029.3 ps
   5 corrected word         slack   -70.8 ps  from g_block[7].u_block.u_sram.u_macro/rd_out[113]
   write unit               slack  -292.7 ps  from write_operation[0]

The write-port path ran from ``write_operation[0]``, which arrives 520 ps
into the cycle, through 13 gate levels of transfer, ownership claim,
completeness and operation decode to ``u_write_unit.register_op_valid``.
The write unit now registers every write-port input first and runs that
logic one cycle later. The ownership signal that the register port's
refusal logic reads was also made purely registered, because with a
combinational ``write_valid`` term it still gave 13 levels. Every
write-port input now reaches a flop within three levels.

The SRAM read stage ended on the double-error flag. It took the parity of
the syndrome after the six-level syndrome tree. Every column of the
Hsiao code has odd weight, so that parity equals the parity of the whole
word, which the decoder now takes from the word beside the syndrome tree.

============================  ==========  ==========
figure                        before      after
============================  ==========  ==========
WNS at SS                     -292.7 ps   -53.5 ps
TNS at SS                     -33.0 ns    -7.9 ns
write-port worst slack        -292.7 ps   +36.4 ps
SRAM read stage worst slack   -70.8 ps    -53.5 ps
============================  ==========  ==========

The after column is the trial placement (run record *Trial placement*).
