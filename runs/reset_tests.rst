Reset tests
===========

Three tests were added to the testbench for resets of one domain alone:
``core_reset_access``, ``core_reset_handshake`` and ``mgmt_reset_access``.
They are written from *Kosciusko-EMT interface* (sections "Clocks and
resets" and "Register port") and *Kosciusko-EMT specification* (section
"Clocks and resets"), and the table of reset cases in the specification's
"Verification" section names the test for each case. The sign-off command
allows twelve runs, so they join the two reset runs of ``design.json``,
which now read ``+test=core_reset+core_reset_access+core_reset_handshake``
and ``+test=mgmt_reset+mgmt_reset_access``. The RTL was not changed.

Bench on the frozen RTL
-----------------------

``signoff run signoff/exact_match_table.toml --only lock,design,bench``
passed with 16 of 16 bench items, and every new test ended without an
error:

.. code-block:: text

   pass run/test=core_reset+core_reset_access+core_reset_handshake: BENCH PASS
   pass run/test=mgmt_reset+mgmt_reset_access: BENCH PASS
   [26657] test core_reset_access done with 0 errors
   [32392] test core_reset_handshake done with 0 errors
   [12317] test mgmt_reset_access done with 0 errors
   figures: ... bench_max_cycles=32392 rtl_simulation_s=4.479

The three tests also passed with seeds 2 to 9 and with the management
clock at 3.1 ns and 5.3 ns, run outside the sign-off command.

With ``mutants`` added to the same command, the check passed with 30 of 30
mutants caught over all modules and 20 of 20 in control logic, as before.
Gate-level simulation and coverage were not run with the new tests.

Fault cases
-----------

Each check of the new tests was run once against a bad input: a scratch
copy of ``rtl/`` and ``tb/`` outside the repository, with one fault in
the RTL or one wrong expected outcome in the testbench, built with
Verilator 5.046 and run on the test that the check belongs to. Every case
ended in BENCH FAIL with the error named below.

===================================================  ========================  ============================================
fault                                                test                      error raised
===================================================  ========================  ============================================
core acknowledge register cleared by the core        ``core_reset_handshake``  IND_ADDR after the core reset reads the
reset                                                                          value written before it
register access captured and acknowledged while the  ``core_reset_access``     reg_ack rose while the core was in reset.
core is in reset                                                               SEED1 written around the core reset reads 0
the same fault                                       ``core_reset_handshake``  reg_ack rose while the core was in reset
``write_ready`` without the clear-required term      ``core_reset_access``     write port took a transfer while a clear was
                                                                               required after the core reset
``clear_required`` reset to 0                        ``core_reset_access``     STATUS reads 00 after the core reset
register port not reset by the management reset      ``mgmt_reset_access``     IND_ADDR and CONTROL.enable changed by writes
                                                                               held inside the management reset
``write_ready`` held low until two management        ``mgmt_reset_access``     write_ready low while the port was idle, and
cycles after the management reset                                              the transfer offered in the first core cycle
                                                                               not taken
expected: the core reset clears the SRAM             ``core_reset_access``     indirect read of an entry at rest differs
no entry offered through the core reset              ``core_reset_access``     the entry offered through the core reset was
                                                                               not taken after the clear
expected: one bit changed in the offered entry       ``core_reset_access``     indirect read of block 0 differs
keys stopped at the core release                     ``core_reset_access``     no key in the first cycle after the core reset
expected: other data for the read answered before    ``core_reset_handshake``  IND_ADDR read gave another value
the reset
expected: other ``reg_rdata`` around the reset       ``core_reset_handshake``  wrong reg_rdata in the core reset, and after
                                                                               it with the request high
expected: ``reg_ack`` kept after the request falls   ``core_reset_handshake``  reg_ack did not fall in the core reset
expected: two keys in the first core cycle           ``mgmt_reset_access``     no key in the first core cycle after the
                                                                               management reset
expected: other data for the read held through the   ``mgmt_reset_access``     IND_ADDR read held through the management
management reset                                                               reset gave another value
===================================================  ========================  ============================================

The first round caught 9 of 13 cases and stopped at the fourteenth, whose
edit matched two places. Two misses were in the tests. The register write
of round 0 of ``core_reset_access`` was released 12 core cycles after the
request, before an acknowledge raised inside the reset could pass the
management synchronizer, so the release now comes 40 cycles after it.
``core_reset_handshake`` waited six management cycles after raising its
second request without looking at ``reg_ack``, and now checks it in each
of them. The read-back of entries at rest read row 0 of blocks 0 and 1
every time, because the ways and rows that a helper task pushed into
queues passed by ``ref`` came back as zeros under Verilator 5.046. A small
stand-alone case did not repeat it, and the test now pushes them itself.
The fourth miss was the mutant's own fault, since it held ``write_ready``
low for only one management cycle beyond the reset and so released it
before the first core cycle after the reset. The second round ran all 20
cases and caught every one.

==========================  ===========  ============
fault cases                 run          caught
==========================  ===========  ============
first round                 13           9
second round                20           20
==========================  ===========  ============
