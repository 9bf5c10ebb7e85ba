Runs
====

One row for each run that decided something. Slack is at SS in the
``func`` mode and hold at FF. The commit is the one whose flow and RTL
made the run.

=======================  ======================  ===========  =========  =========  ========  ========  =====  ===============
run                      commit                  stage        WNS (ps)   TNS (ns)   hold      overflow  DRC    std-cell area
=======================  ======================  ===========  =========  =========  ========  ========  =====  ===============
trial synthesis          RTL snapshot before     synthesis    --         --         --        --        --     7,502 um2
                         d6cc4ad
first placement          8316dce flow, RTL       placement    -292.7     -33.0      -13.2     --        --     --
                         before d6cc4ad
placement without        8316dce flow,           placement    -53.5      -7.9       -11.3     681       --     7,829 um2
scan or repair           d6cc4ad RTL
trial placement          43fbe63 flow,           placement    0.0        0.0        -10.9     see       --     8,665 um2
                         d22cf83 RTL                                                           cuts
=======================  ======================  ===========  =========  =========  ========  ========  =====  ===============

Records:

* *Trial synthesis and block count*
* *First placement: write port and SRAM read stage*
* *Trial placement*
