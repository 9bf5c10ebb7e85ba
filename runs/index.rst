Runs
====

One row for each run that decided something. Slack is at SS in the
``func`` mode and hold at FF, both with ideal clocks up to the
placement; later runs give propagated-clock figures. The commit is the one whose flow
and RTL made the run. DRC counts are the router's own, and the sign-off
record gives the kit deck's result.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - std-cell area (um2)
   * - trial synthesis
     - RTL snapshot before d6cc4ad
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,502
   * - first placement
     - 8316dce flow, RTL before d6cc4ad
     - placement
     - -292.7
     - -33.0
     - -13.2
     - --
     - --
     - --
   * - placement without scan or repair
     - 8316dce flow, d6cc4ad RTL
     - placement
     - -53.5
     - -7.9
     - -11.3
     - 681 (global route, 5 rounds)
     - --
     - 7,829
   * - trial placement
     - 43fbe63 flow, d22cf83 RTL
     - placement with scan and repair
     - 0.0
     - 0.0
     - -10.9
     - worst cut 64.5% of free M4 and M6 tracks
     - --
     - 8,665
   * - placement regions (stopped)
     - 247a844 flow, changed placement script
     - placement, before setup repair
     - -1172.6
     - -2,738
     - -11.1
     - --
     - --
     - --
   * - clock tree and global route trial
     - flow of this record, older placement without scan
     - global route (detailed route not finished)
     - -17.0
     - -0.055
     - +4.0
     - 0 (layer derating 0.10)
     - --
     - --

   * - clock tree with split gates
     - 84bccf6
     - clock tree and repair
     - -9.6
     - -0.135
     - +12.6
     - --
     - --
     - --
   * - global route, default layers
     - 84bccf6
     - global route and repair
     - -165.4
     - -65.2
     - +9.2
     - 0 (layer derating 0.10)
     - --
     - --
   * - global route, resistance-aware layers
     - f444852
     - global route and repair
     - 0.0
     - 0.0
     - +9.9
     - 0 (layer derating 0.10)
     - --
     - --
   * - first routed block (ECO attempts)
     - f444852
     - detailed route, extraction, ECO
     - -32.9 routed, -36.7 after ECO
     - -0.090, -0.161
     - +2.9, +3.7
     - 0
     - 0 (router)
     - --
   * - routed block with port buffers and the denser strap grid
     - ac0faa1
     - GDS and the whole sign-off
     - -6.5 in the flow, signed-off slack met
     - -0.039 in the flow
     - +9.1
     - 0
     - 0 (router), drc as in the sign-off record
     - see the sign-off record
   * - filled reserved tracks
     - 5af8e0a script, database of ac0faa1
     - timing of a copy with the reserved tracks filled
     - -70.3 (+1.4 empty)
     - -1.157
     - -0.6 (+7.3 empty)
     - --
     - not run on the copy
     - --
   * - clock trunk routed alone (trials)
     - dd3a8a5 to bbe2c7d, global route of ac0faa1
     - trunk only, then the logic round it
     - --
     - --
     - --
     - --
     - 0 (router)
     - --
   * - ECO rounds on the filled extraction (trial)
     - 7b57f6f to 9ae17a8, trial route of ``build/v3``
     - ECO round 1
     - -75.9 filled, before the round
     - -4.690 filled
     - -2.1 filled
     - --
     - stopped on DRT-1231
     - --
   * - closed block, clean build
     - bbe2c7d to routing, ECO and sign-off of 3f37b83
     - GDS, hand-off views and the whole sign-off
     - -29.0 (+16.0 with scan enable low)
     - -1.663
     - +4.7
     - 0
     - 301 router markers, 28 DRC
     - 9,848 (52.3% utilization)
   * - scan enable tree, clean build
     - 0c01140
     - GDS, hand-off views and the whole sign-off
     - +18.8 (-9.1 with the reserved tracks filled)
     - 0 (-0.026 filled)
     - +6.8
     - 0
     - 0 router markers, 0 DRC; 1 pin over the slew limit
     - 9,920
   * - ECO round after the last router pass, release build
     - 0c01140 to routing, ECO to sign-off of 7d2e902
     - GDS, hand-off views, the whole sign-off and the release run
     - +17.3 (-11.8 with the reserved tracks filled)
     - 0 (-0.050 filled)
     - +6.6
     - 0
     - 0 router markers, 0 DRC; 1 pin over the slew limit
     - 9,922
   * - threshold swap, clean build
     - 011e9fd to the last ECO round, fe7eb33 from the threshold swap on
     - GDS, hand-off views, the whole sign-off and the release run
     - +19.1 (+3.3 with the reserved tracks filled)
     - 0 (0 filled)
     - +6.8 (+3.2 filled)
     - 0
     - 0 router markers, 0 DRC; no slew, capacitance or fanout miss
     - 9,922
   * - ladder grid, development build
     - 72be26b (route stage run again by hand)
     - GDS and the sign-off command
     - +15.8
     - 0
     - +4.6
     - 0
     - 3 router markers (1 short), 0 DRC
     - -- (52.4% utilization)
   * - LVT tree, clean clone
     - 0f4ab5c
     - GDS, hand-off views, the whole sign-off
     - +25.5 (+6.3 with the reserved tracks filled)
     - 0 (0 filled)
     - +6.1
     - 0
     - 1 router marker, 0 DRC; insertion 357.4 ps
     - 9,895
   * - SLVT upper tree
     - 3b68e9f to global route, 2a46b42 from the trunk on
     - GDS, hand-off views, the whole sign-off
     - +30.4 (+11.4 with the reserved tracks filled)
     - 0 (0 filled)
     - +5.8 (+9.8 filled)
     - 0
     - 1 router marker, 0 DRC; insertion 305.2 ps
     - 9,800 (52.2% utilization)
   * - SLVT upper tree, keep-out in the later trunk passes
     - 3b68e9f to global route, f7fe88a from the trunk on
     - GDS, hand-off views, the whole sign-off
     - +30.5 (+6.2 with the reserved tracks filled)
     - 0 (0 filled)
     - +9.0 (+10.0 filled)
     - 0
     - 0 router markers, 0 DRC; insertion 305.3 ps
     - 9,803 (52.2% utilization)
   * - trunk through clock gates, fourth ECO round, clean clone
     - eb41a54 to placement, cc67569 to ECO round 3, 73769c6 from round 4
     - GDS, hand-off views, the whole sign-off (SIGNOFF PASS with its views)
     - +30.9 (+9.1 with the reserved tracks filled)
     - 0 (0 filled)
     - +7.2 (+7.3 filled)
     - 0
     - 0 router markers, 0 DRC; insertion 305.7 ps; 1,378 trunk nets
     - 9,816 (52.2% utilization)
   * - run of record for release 1.1, clean clone
     - 234a589 (flow last changed in 73769c6)
     - make signoff: GDS, hand-off views, the whole sign-off (SIGNOFF PASS, own checks 9 of 9)
     - +30.9 (+9.1 with the reserved tracks filled)
     - 0 (0 filled)
     - +7.2 (+7.3 filled)
     - 0
     - 0 router markers, 0 DRC; insertion 305.7 ps; 1,378 trunk nets
     - 9,816 (52.2% utilization)

``runs/signoff.csv`` holds the main figures of the whole sign-off run of
record *Run of record for release 1.1*, written by ``signoff run
--record``. Later runs are compared with it.

Records:

* *Trial synthesis and block count*
* *First placement: write port and SRAM read stage*
* *Trial placement*
* *Placement regions for the middle cuts*
* *Clock tree and global route trial*
* *Clock tree with split gates*
* *Global route layer assignment*
* *Gate-level simulation*
* *Timing ECO on the routed block*
* *Sign-off of the routed block*
* *Reset tests*
* *Filled reserved tracks*
* *Clock trunk layers*
* *Flow timing against sign-off*
* *ECO in rounds on the filled extraction*
* *Sign-off of the closed block*
* *Scan enable tree*
* *Sign-off and release 1.0 of the repaired block*
* *Threshold swap*
* *Sign-off of the threshold-swapped block*
* *Power grid ladders and trunk keep-out*
* *Clock leaf split*
* *SLVT upper clock tree*
* *Trunk pass rerun*
* *Development builds for release 1.1*
* *Clock trunk through clock gates*
* *Run of record for release 1.1*
