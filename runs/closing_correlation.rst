Flow timing against sign-off
============================

The ECO's last report on the routed block of commit ac0faa1 read
-6.5 ps of setup at SS, where the sign-off command read +1.4 ps on the
same database. Both extract with the kit's ``rcx_patterns.rules`` and the
same cut resistances, and both read ``constraints/func.sdc``. The ECO
timed both corners in one session, in which the port budgets count from
the mean register clock arrival of one corner only, so the key and result
paths were timed against the wrong reference at the other.

``flow/closing_timing.tcl`` (``make closing-timing``) now times each mode
and corner in a session of its own, on the flow's SPEF. The first version
left the scan mode 3 to 10 ps off, because OpenSTA passes no edge through
a clock gate whose ENA and SE condition is held, and the sign-off command
times those arcs. The script reads the clock gates' arcs without that
condition, as sign-off does, and the difference is then nil.

Run on the database of ac0faa1 with its own ``build/eco/final.spef``,
against the sign-off command's ``--only timing`` run on the same
database (slack in ps, setup / hold):

=====  ======  ================  ================  ================
mode   corner  flow, one session  flow, per corner  sign-off
               (ECO report)
=====  ======  ================  ================  ================
func   SS      -6.5 / --          +1.4 / +25.6      +1.4 / +25.6
func   TT      --                 +125.6 / +15.7    +125.6 / +15.7
func   FF      -- / +9.1          +184.9 / +7.3     +184.9 / +7.3
shift  SS      --                 +502.6 / +25.6    +502.6 / +25.6
shift  TT      --                 +623.0 / +15.7    +623.0 / +15.7
shift  FF      --                 +689.5 / +7.3     +689.5 / +7.3
=====  ======  ================  ================  ================

Before the clock gate arcs were read without their condition, the scan
mode read +512.9 / +27.2 (SS), +629.4 / +13.3 (TT) and +693.0 / +7.9 (FF).

The ECO still repairs in a session with both corners loaded, on the
extraction with the reserved tracks filled, with 10 ps of setup and hold
margin. Its own figures are for steering the repair. The block is judged
on ``make closing-timing`` and on the sign-off run, whose difference for
the final database is given in the record *Sign-off of the closed block*.
