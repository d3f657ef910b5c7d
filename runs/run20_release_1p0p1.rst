==============================
Run 20: release 1.0.1 sign-off
==============================

Run 20 signed off release 1.0.1, the layout of release 1.0 with the outline
goal, hand-off constraints that load alone and GDS files without time
stamps. On a clean checkout of commit ``1b97fe7``, with the locked limits
copied again, it ran::

    make signoff SIGNOFF_ARGS=--release
    make handoff

The first rebuilt every stage from synthesis to the GDS, ran the project's
own checks and then the whole sign-off under the release bars in 43
minutes at eight threads. The final DEF is that of runs 17 to 19
(SHA-256 ``e22ec671…``). The sign-off ended as follows.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vop_cycles=2048 bench_trip_latency_cycles=2076 synth_cells=99534
      die_area_um2=7.9856e+06 ... power_mw=30.304 period_ns=8.771
      setup_slack_ns=0.89022 hold_slack_ns=0.081512 ...
    SIGNOFF PASS sarm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The new goal reads ``die_area_um2: 7.9856e+06 (at most 7.9856e+06)``, and
every figure lies within 2% of ``runs/signoff.csv``. The project's own
checks passed on the same database:

::

    xcheck: PASS, 175456 core and 76946 fabric cycles, 34 reads, 5 frame words and 6 reset cycles checked
    scan_flush: PASS
    Verdict: EQUIVALENT (exit 0) ...
    pass  16 chains, lengths 1295 to 1296 (0.1% apart)
    running_sum        slack   1.776 ns
    lane_accumulator   slack   1.222 ns

``make handoff`` then built the views from that database and sign-off run,
with the constraints of each mode at each corner in place of the committed
ones, in 77 s, and their check passed:

::

    check_views: 359 signal pins, 2 supplies, 27 files, 0 misses

The control-logic mutant score was 17 of 20, as in run 17, with the
register file's initialization-busy flag left undecided by the mutant
proof in this run (design specification, section 9.3). The overall score
was 27 of 30. Everything else equals run 17.
