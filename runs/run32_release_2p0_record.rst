===============================================
Run 32: release 2.0 signed off and recorded
===============================================

Run 32 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit ``b7a1fc5``, the first since ``make signoff`` builds and signs off
release 2.0 alone. It rebuilt releases 1.0 to 1.2.1's layouts for the
``[frozen]`` table (release 1.2.1's final DEF ``d9b539d8…``, as in run 26)
and release 2.0's, whose final DEF has run 31's sum (``4a72cc4d…``). It
took 2,673 s, with at most 31.5 GB of the machine's 47 GB in use.

1 Sign-off
==========

The project's checks passed before the sign-off: the proofs of the final
netlist against release 2.0's RTL, and of the synthesis netlist against
that RTL and against release 1.2.1's with the mend's patches, all
``EQUIVALENT``; the scan flush; the floorplan, scan and spare checks (16
chains of 1,302 to 1,303, the farthest cell 142.1 µm from a spare
register); the four-state reset run; the injection and mend tests; and
``scripts/check_net_wires`` (1,358 nets, 0 misses). The recording run then
ended on the record item alone::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sarm-2p0:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sarm-2p0 (not signed off): 28 passed; failed: record;
      open: parasitics, goals

The 15 figures went into ``runs/signoff.csv`` and the row went from
``signoff/pending`` (commit ``8660229``). The sign-off was run again on
that commit's pending list with the same layout, in 1,412 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sarm-2p0 (not signed off): 29 passed; open: parasitics,
      goals; not applicable: rebuilt, levels, faults

Its figures equal run 31's but for the bench's time (28.4 s against
32.9 s). The two open items are the extraction's fault on nine spare tie
nets (``tool:``) and the clock goal at 9.943 mW against 7.26 mW, both in
``signoff/pending``.

2 Clock pin slew and hand-off
=============================

``make release-clock`` read the second run's parasitics, and ``make
handoff`` then built release 2.0's views from them, in 243 s together::

    mode   corner    pins   worst_ps   over
    func   slow     39963      135.5      0
    func   typ      39963       90.8      0
    func   fast     39963       69.3      0
    shift  slow     39963      135.5      0
    shift  typ      39963       90.8      0
    shift  fast     39963       69.3      0
    clock slew: PASS
    check_views: spare table 4656 rows, DEF 4656 spare and tie cells
    check_views: 359 signal pins, 2 supplies, 27 files, 0 misses

3 The kit's extra DRC rules
===========================

The kit's extra rules were run alone on the same checkout's final layout
of release 2.0, after the runs above::

    signoff run signoff/sarm_extra.toml -D build=build/sarm_2p0 -D suffix=-2p0 \
      --only drc --out build/signoff/sarm-2p0.extra_drc
    PASS  drc          3 of 3 items passed, 4463 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, and none of the marker databases holds an item.
Density rules were not run, as in the earlier releases.
