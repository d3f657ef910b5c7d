==================================================
Run 31: release 2.0 laid out again after its mend
==================================================

Run 31 laid out release 2.0 again from its RTL with two faults mended,
signed the layout off from the working tree of commit ``9677577`` and ran
the project's checks on it. The machine came up with an empty cache, so
releases 1.0 to 1.2.1 were rebuilt first. Their final DEFs have run 26's
SHA-256 sums (release 1.2.1 ``d9b539d8…``).

1 Faults and mend
=================

Two faults of release 2.0's RTL were found by reading it against the
specifications, and a short input of each was worked through by hand.

- A read-only micro-op (the operand capture, the partial sums) wrote its
  word back only after a single-bit correction. A word with two bits in
  error kept its bad check bits, so every later read counted it again in
  ECC_UNCORRECTED. ``eco/2p0/03_uncorrectable_write_back_rtl.patch`` adds
  the uncorrectable read to the bank's write-back condition.
- The bridge raised the access abort for a waiting read only, and took a
  dropped write to a drain state that waited for the coefficient store to
  take it. A coefficient write held by the full buffer was therefore
  performed after a fabric reset, and the first access after the release
  waited for it. ``eco/2p0/04_fabric_reset_drop_rtl.patch`` raises the
  abort for writes too and returns the bridge to idle on a drop, so the
  store, which accepts a write into its buffer only without an abort,
  drops it. The drain state goes.

Releases 1.0 to 1.2.1 are unchanged. Synthesis of the mended RTL gives
96,392 cells, the SRAMs aside, and 20,842 registers, against 96,502 and
20,843 in run 30.

2 Tests
=======

Two benches were written from the interface specification apart from the
RTL. ``make mend-check`` runs both on release 2.0, and ``make mend-miss``
runs them on release 2.0 before the mend, where each must fail on its own
checks alone. Each run takes under 2 s::

    ecc_write_back: case 1 read ECC_UNCORRECTED 1, ECC_CORRECTED 0, STATUS 0000003d,
      trip_flags 1000, frame 22 word 0 00160008, ECC_INJECT 650b141b, INTERVAL_COUNT 25
    ecc_write_back: PASS
    fabric_drop: case 1 X answered after 6 wait states, hresetn low 180.0 ns into the
      data phase of Y for 40.0 ns, SHIFT read 00150a07 with error 0 after 6 wait states
    fabric_drop: PASS

Before the mend::

    ecc_write_back: case 1 FAIL: ECC_UNCORRECTED 8 for one double error in S10, 1 expected
    fabric_drop: case 1 FAIL: SHIFT read after the fabric reset took 877 wait states, bound 7
    fabric_drop: case 1 FAIL: coefficient 22,60 after the dropped write reads 0000005d
      with error 0, ffffffa2 expected

The five fabric cases took 877, 873, 869, 865 and 861 wait states before
the mend, and 6 after it, against 5 for a SHIFT read with no reset. The
count of 8 comes from seven operand captures and one partial sum that read
the word between the block close that wrote it and the next one.

Sign-off's bench passed on the mended RTL (16 of 16 items, ``--only
lock,design,bench``) while the layout ran.

3 Sign-off
==========

The whole run took 1,778 s::

    SIGNOFF OPEN sarm-2p0 (not signed off): 28 passed; open: parasitics,
      goals, record; not applicable: rebuilt, levels, faults

The open items are those of run 30. The extraction left a pin of nine
spare tie nets apart from the rest of their net (one net in run 30), while
routing, LVS and ``scripts/check_net_wires`` (1,358 nets, 0 misses) find
each whole. The clock goal is missed at 9.943 mW::

    fail clock_power_mw: 9.9425 (at most 7.26) [open: ...]
    error run: runs/signoff.csv has no row for sarm-2p0: run once with --record

The mutant draw caught 27 of 30 and 17 of 20. Its six survivors are the
six of the design specification's section 9.3, one of them the fabric-active
term of the bridge's drop condition stuck at 1, which the mend's drop path
also passes through. The fabric reset and the request fall together
through the same synchronizer, so the term stays redundant.

4 Figures
=========

The figures of the new layout are given in the following table beside
run 30's layout of release 2.0 before the mend.

=============================================  ===============  ===============
Figure                                         Run 30           Run 31
=============================================  ===============  ===============
Final DEF, SHA-256                             ``49c9861c…``    ``4a72cc4d…``
Cells synthesized                              96,502           96,392
Setup slack, slow corner                       +1.164 ns        +0.968 ns
Hold slack, fast corner                        +0.087 ns        +0.077 ns
Running-sum loop                               +1.760 ns        +1.595 ns
Lane accumulator loop                          +1.650 ns        +1.312 ns
Clock skew, slow corner                        0.439 ns         0.452 ns
Port register skew                             0.139 ns         0.180 ns
Clock pin slew, every pin, slow corner         137.9 ps         135.5 ps
Scan chains                                    1,302 to 1,303   1,302 to 1,303
Spare cells, worst reach                       2.60%, 143.5 µm  2.60%, 142.1 µm
Wire length                                    8.186 m          8.364 m
Global-route overflow after the repair         1 track          7 tracks
Static IR drop, worst rail                     0.020%           0.047%
Power, workload run                            18.804 mW        19.617 mW
Sequential power                               6.758 mW         6.793 mW
Clock power                                    9.175 mW         9.943 mW
Combinational power                            2.333 mW         2.344 mW
Mutants killed, all and control logic          26 and 17        27 and 17
Coverage, lines and branches                   98.6%, 96.8%     98.6%, 97.0%
=============================================  ===============  ===============

The new placement gave a clock tree of 9,531 cells (7,609 buf_4, 1,219
buf_8, 165 buf_16 and 538 gates, levels 0 to 19) whose cells take 9.878 mW
in sign-off's power report (``make clock-tree``), against 8,876 cells and
9.111 mW in run 30, with the same settings. The tree's 655 more buffers account for
the higher clock power. The congestion report of the first global route
lists 1 edge over capacity, and that of the global route after the repair
7 edges, each by 1 track, in four places
(``route/reports/congestion_repaired.rpt``). Both stay listed
in ``signoff/pending`` with these figures.

5 Project checks
================

``make release-checks release-rtl-proof mend-check mend-miss inject-miss``
and ``make release-clock`` passed on the same build:

- the final netlist equals release 2.0's RTL, and the synthesis netlist
  equals its RTL and release 1.2.1's RTL with the mend's patches on top,
  the injection registers cut, all ``EQUIVALENT``;
- the scan flush passed all 16 chains, and the floorplan check found 20,842
  scan flops on 16 chains of 1,302 to 1,303, with 388 spare registers apart;
- the spare check passed, every placed cell within 150 µm of a spare
  register (the farthest 142.1 µm);
- the four-state reset run, the injection case and its miss on release
  1.2.1 passed;
- ``make clock-slew``, every clock pin at every corner and mode::

      mode   corner    pins   worst_ps   over
      func   slow     39963      135.5      0
      func   typ      39963       90.8      0
      func   fast     39963       69.3      0
      shift  slow     39963      135.5      0
      clock slew: PASS

6 Not run
=========

This run is of the working tree. The kit's extra DRC rules and the
hand-off views were not made on this layout in this run.
