=================================================
Run 24: release 1.2.1's plan on the spare cells
=================================================

Run 24 is the working tree's development of release 1.2.1 before commit
``e025d0f``: the plan of ``flow/eco_lock_plan.tcl`` in six layouts of the
metal-only stage, each judged by the stage's own timing and by the nets
whose wires differ from release 1.2's final DEF, two partial sign-off runs
on ``frozen`` and ``goals``, and one whole sign-off of the plan that was
taken. The goals had been set before the first sign-off run by the rule of
the design specification, section 14.3.

1 Timing of the first plans
===========================

The first plan took the lock register of cluster 75 on the leaf net
``clknet_leaf_14_clk``, put it on scan chain 3 after ``limit_q[186]``, and
drove the coefficient request from the new error term. The stage stopped
on both kinds of slack.

::

    after the lock
      func_slow    setup   -0.777 ns  hold   -0.183 ns
      func_fast    setup    2.246 ns  hold   -0.120 ns

The setup path ran from the address register through the range checks and
the new error term into the coefficient request and on through the
handshake's answer load to ``rdata_q[7]``: the error term had put the whole
address decode in front of a path that release 1.2 started at the sweep
flag's register. The hold path ran from the lock register's Q straight to
the scan input of ``limit_q[158]``, whose gated leaf reached it 1.1 ns
later than ``clknet_leaf_14_clk``, a net that drives clock gates and not
registers (design specification, section 13.6, asks for a leaf of
registers alone). The plan then took the leaf of the sweep flag's register
(``clknet_leaf_621_clk``, one sink) and that register's place on scan chain
9, and fed the request gates from ``!(init_busy_q | lock_q & write_q)``,
made of registers alone. The trip-record exception there had first come
from the address decode as well (setup +0.066 ns); no coefficient address
is TRIP_RECORD, so ``write_q`` serves, and the proof of the edited netlist
against the patched synthesis passed with it. Setup was then +0.848 ns and
hold +0.094 ns.

2 Rerouted nets
===============

Two partial sign-off runs (``--only frozen,goals``) on that layout gave
69 rerouted nets against the goal of 57 (44 planned nets × 1,669/1,302).
The second also counted one cell removed, because the stage had removed a
tie net that the plan left without a load, so that sign-off no longer saw
its tie connected. The stage keeps such a net since then. A comparison of
the nets of the two DEFs gave the 44 planned nets and 25 neighbours, most
of them around the error term's gates at x 398 to 415 µm and y 987 to
1,045 µm, where cluster 75's cells and the moved pins stand among the
decode gates. The detailed router's first pass found 17 violations, 9 of
them Metal2 shorts, and moved those neighbours to clear them.

The layouts of the following table were judged by the same count, each
from a stage run of about four minutes.

=====================================================  ========  =======  =========
Layout                                                 Rerouted  Planned  Setup (ns)
=====================================================  ========  =======  =========
every changed net routed again (partial sign-off)      69        44       +0.848
the error term's driver moved in place of its loads    68        44       --
nets that only gain pins keep their wires              65        44       --
both                                                   66        44       --
kept wires, refusal cells from cluster 62              60        44       +0.639
and the lock register and its cells from cluster 88    51        43       +0.643
=====================================================  ========  =======  =========

The count of the first row is sign-off's. The others are the project's
count of nets whose wires differ, which equals sign-off's on the first
row. Moving the error term's driver instead of its three loads changed as
many pins in the same place. Keeping the wires of nets that only gain
pins, and taking the cells from clusters outside the decode gates, left 8
neighbours. The last row was taken. Its plan changes 43 nets (15 new, 16
existing, 12 tie nets), so the rule gives a goal of 56, written before the
plan's first sign-off run.

3 Sign-off
==========

The whole sign-off of the plan that was taken, ``signoff run
signoff/sarm_1p2p1.toml`` on the working tree's layout with release 1.1's
bench (the lock's cases came later), ended as follows.

::

    OPEN  frozen       11 of 12 items passed, 1232 s
            fail layer/Metal1: 25 changes: _000029_ (Via1_YY new at 621.12 1109.64), ...

Every other check passed, ``equiv``, ``rtl``, ``gatesim``, ``slack``,
``clocks``, ``electrical``, ``mutants``, ``routing``, ``power`` and ``ir``
among them. The 25 changes on Metal1 are the lower enclosures of Via1 on
the pins that the lock's nets and the moved neighbours reach. A metal-only
change cannot avoid them, so the item stays in ``signoff/pending`` as a
fault of the check (design specification, section 14.5). The mask check
(``scripts/check_masks``) found all 18 kept layers of the GDS equal to
release 1.2's, and it was seen to fail on release 1.1 and 1.2, where 7 of
18 layers differ.

4 Extra DRC rules
=================

The kit's extra DRC rules were run once on release 1.2's final layout,
which had not been through them (``signoff run signoff/sarm_extra.toml -D
build=build/sarm_1p2 -D suffix=-1p2 --only drc``): 862 rules, no marker,
5,674 s beside the other runs.
