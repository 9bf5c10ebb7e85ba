Filled reserved tracks
======================

The chip routes its own wires on the reserved M6 and M7 tracks, which the
block leaves empty. To see what those wires cost the block, a copy of the
routed database was built with a minimum-width wire on every reserved
track and timed by the sign-off command next to the block as routed
(design review, item S2).

The copy was built by ``make filled`` with the script and targets of
commit 5af8e0a, from ``build/eco/final.odb`` as left by the whole sign-off
run of record *Sign-off of the routed block* (flow of commit ac0faa1,
sha256 ``de173d70...``). That database is a previous build, and a later
one will replace it, so the figures below hold for it alone. The wires are
VSS special wiring, as the specification explains in section "Timing
budgets". Each runs from die edge to die edge, except on the tracks beside
the 0.16 um M6 and M7 straps, where the spacing table asks 72 nm and the
track leaves 32 nm. Those tracks got a wire only between the die edge and
the strap ends.

.. code-block:: text

   filled_tracks: M6 389 tracks, 323 filled from edge to edge, 455 wires, 139863.6 of 167898.6 um filled (83.3%), 0.000 um in pieces below the minimum area
   filled_tracks: M7 1686 tracks, 1384 filled from edge to edge, 1988 wires, 141396.4 of 167898.6 um filled (84.2%), 0.000 um in pieces below the minimum area

Both copies were timed with the sign-off command's timing group, on the
same database, SDC and signoff 1.6d:

.. code-block:: text

   signoff run signoff/exact_match_table.toml --only timing --out build/signoff/unfilled -j 3
   signoff run signoff/exact_match_table_filled.toml --only timing --out build/signoff/filled -j 4

The second line is what ``make filled-timing`` runs.

Filled wires in the extraction
------------------------------

The command exports its own copy of the database and extracts it afresh.
The DEF that it exported for the filled run holds the 2,443 filled wires
as 32 nm VSS stripes, and the empty run's holds none. Its extraction
found the same nets and segments, with fewer coupling capacitors, since
the filled wires shield neighbours from each other and their own coupling
goes to ground:

.. code-block:: text

   empty:  [INFO RCX-0045] Extract 62914 nets, 649474 rsegs, 649474 caps, 939948 ccs
   filled: [INFO RCX-0045] Extract 62914 nets, 649474 rsegs, 649474 caps, 921441 ccs

``scripts/compare_spef.py`` on the two ``parasitics/SS.spef`` files (the
slow and fast SPEF are the same, since ASAP7 has one set of RC rules):

.. code-block:: text

   compare_spef: before 62914 nets, total 112.073 pF, to ground 48.573 pF, coupling 31.750 pF
   compare_spef: after  62914 nets, total 120.128 pF, to ground 60.179 pF, coupling 29.975 pF
   compare_spef: 21587 nets gained more than 1% of their total
   compare_spef: 3129 nets gained more than 10% of their total
   compare_spef: 1752 nets gained more than 20% of their total
   net8996        47.860   67.780     21.308   48.256

The total capacitance of the signal nets rose by 8.1 pF (7.2%).

Slack
-----

Slack in ps from the two runs:

=======  ======  =============  ==============  ============  =============
mode     corner  setup, empty   setup, filled   hold, empty   hold, filled
=======  ======  =============  ==============  ============  =============
func     SS      +1.4           -70.3           +25.6         +26.0
func     TT      +125.6         +105.2          +15.7         +16.3
func     FF      +184.9         +171.7          +7.3          -0.6
shift    SS      +502.6         +479.5          +25.6         +26.0
shift    TT      +623.0         +606.8          +15.7         +16.3
shift    FF      +689.5         +677.6          +7.3          -0.6
=======  ======  =============  ==============  ============  =============

The empty run passed its timing group except the 22 slew pins that stand
in ``signoff/pending``. The filled run failed ``slack``, ``clocks`` and
``electrical``:

.. code-block:: text

   fail setup/func/SS: -0.070325 ns (at least 0), g_block[5].u_block.u_compare.version[0]$_SDFF_PP0_/QN to u_way_select.result_action[3]$_SDFF_PP0_/D; 143 of 32477 endpoints miss, by 1.157 ns in all
   fail hold/func/FF: -0.000627 ns (at least 0), g_block[7].u_block.local_row[0]$_DFF_P_/QN to g_block[7].u_block.u_sram.u_macro/addr_in[0]; 1 of 32395 endpoints miss, by 0.000627 ns in all
   fail port_skew/func/SS/core_clk: 0.049334 ns (at most 0.0476), u_write_unit.port_key[34]$_SDFF_PP0_/CLK at 0.3624, mean 0.3131; 26 of 10044 port registers over
   fail slew/func/SS: 76 pins over; worst g_block[1].u_block.g_segment_delay[0].delay_segment[92]$_SDFF_PP0_/D 0.3978 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst place8382/A 0.3271 ns (at most 0.32)
   SIGNOFF FAIL exact_match_table_filled (not signed off): 5 passed; failed: slack, clocks, electrical

The shift mode fails hold at FF on the same SRAM address pin, and its
slew items repeat those of the func mode. Read endpoint by endpoint from
each run's ``timing/func/SS/sta.tsv``, the func-mode setup slack at SS fell by 12.5 ps at the median and by up to
90.6 ps. The worst endpoint, ``u_way_select.result_action[3]``, had
+12.5 ps empty. Setup endpoints within 20 ps of failing rose from 348 to
2,265. The core clock also arrived later and spread more in the command's
figures: latency 298.7 to 313.1 ps, skew 68.2 to 75.6 ps and port skew at
SS 43.6 to 49.3 ps. The hold miss at FF is on the address of the SRAM in
``g_block[7]``, whose hold slack was +10.7 ps empty.

Design review item S2 stays open. The ECO stage repairs on the block's own
extraction with the tracks empty, so it does not see these misses.

Not checked
-----------

* The filled copy has no GDS, and neither DRC nor the router's checker
  ran on it. The script keeps each wire off other shapes by the layer's
  spacing table alone, without its end-of-line and corner rules.
* The filled wires are quiet. A chip wire that switches against its
  neighbour can cost more setup at SS, and one that switches with it can
  cost hold at FF, which the grounded model does not show.
* The TT corner was timed but is not part of the filled-track rule.
* The SRAM paths, the hold miss among them, use the SRAM's typical view
  with the constraints' 10% derate.
