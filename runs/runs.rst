=========
Run table
=========

Each run that decided something is listed in the following table, with a
record of its own beside this file. WNS and hold are at the slow and fast
corners with 5% derates and the specification's uncertainty.

====  =======  ============  ========  ========  =========  =========  =====  =========  ================
Run   Commit   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC    Area       Decided
====  =======  ============  ========  ========  =========  =========  =====  =========  ================
1     4f979a7  synthesis     −1.75     −438.9    --         --         --     4.885 mm²  ``LANES`` = 8
2     7cfb134  GDS           +0.454    0         +0.083     5 to 7     0      6.87 mm²   outline too small
3     b44de0f  GDS           −0.016    0         +0.084     29         0      6.99 mm²   outline at 7 mm²
4     b66bd70  GDS           +0.419    0         +0.092     29         0      6.99 mm²   setup margin
5     d388c57  sign-off      +0.419    0         +0.092     --         0      6.99 mm²   22 checks pass
6     bc1637a  sign-off      +0.419    0         +0.092     --         0      6.99 mm²   OPEN, mutants
7     5160f9d  GDS           +0.747    0         +0.100     32         0      6.99 mm²   registers merged
8     b628f57  GDS           +0.581    0         +0.100     33         0      6.99 mm²   reserve kept
9     b628f57  sign-off      +0.946    0         +0.100     13         0      6.99 mm²   scan_en slew
10    d7d1965  sign-off      +0.647    0         +0.079     13         0      6.99 mm²   22 checks pass
11    48b7b7d  sign-off      +0.647    0         +0.079     13         0      6.99 mm²   PASS, recorded
12    109834e  sign-off      +0.647    0         +0.079     13         0      6.99 mm²   PASS, make signoff
13    3daebbb  global route  --        --        --         5 to 17    --     6.99 mm²   trials not taken
14    c50d29a  synthesis     −2.32     −519.8    --         --         --     4.426 mm²  ``LANES`` = 4
15    5b70e17  sign-off      +0.890    0         +0.082     1          0      6.39 mm²   22 checks pass
16    69d4be5  sign-off      +0.890    0         +0.082     1          0      6.39 mm²   PASS, make signoff
17    bdef9f1  sign-off      +0.890    0         +0.082     1          0      6.39 mm²   release 1.0
18    9c0f617  hand-off      +0.890    0         +0.082     1          0      6.39 mm²   clean ``make handoff``
19    70d2704  DRC           --        --        --         --         0      6.39 mm²   extra rules clean
20    1b97fe7  sign-off      +0.890    0         +0.082     1          0      6.39 mm²   release 1.0.1
21    c0754a0  sign-off      +0.996    0         +0.082     1          0      6.39 mm²   release 1.1 (ECO)
22    --       sign-off      +0.984    0         +0.082     1          0      6.39 mm²   spare goal missed
23    9e2dfbc  sign-off      +0.983    0         +0.082     1          0      6.39 mm²   release 1.2 (ECO)
24    --       sign-off      +0.311    0         +0.082     1          0      6.39 mm²   lock plan, 50 nets
25    1548b46  sign-off      +0.311    0         +0.082     1          0      6.39 mm²   release 1.2.1 (ECO)
26    1f59ba7  sign-off      +0.311    0         +0.082     1          0      6.39 mm²   lock cases, extra rules clean
27    --       breakdown     --        --        --         --         --     --         release 2.0's measures
28    --       GDS           +1.220    0         +0.100     1          0      6.39 mm²   release 2.0 settings
29    --       sign-off      +1.087    0         +0.065     1          0      6.39 mm²   2.0 FAIL, 27 pass
30    ce358ed  sign-off      +1.164    0         +0.087     1          0      6.39 mm²   2.0 OPEN, 28 pass
31    --       sign-off      +0.968    0         +0.077     7          0      6.39 mm²   2.0 mended, OPEN, 28 pass
32    b7a1fc5  sign-off      +0.968    0         +0.077     7          0      6.39 mm²   2.0 recorded, OPEN, 29 pass
33    b30aef1  sign-off      --        --        --         --         --     --         tool rows stay
====  =======  ============  ========  ========  =========  =========  =====  =========  ================

Runs 1 to 13 are of eight lanes and runs 14 on of four. Run 1's and run
14's slack is before repair, with ideal clocks and wires by fan-out.
Runs 7 to 9 give the flow's own slack after the ECO stage, and the others
the sign-off command's. Run 8 is commit ``b628f57`` with a 15% reserve on
the vertical layers in global routing, and runs 7 to 10 are recorded
together, as are runs 11 and 12, which signed off the database of run 10. Runs 16 to 18
and 20 rebuilt run 15's layout from clean checkouts, to the same final DEF,
which run 19 checked against the kit's extra DRC rules. Run 21 rebuilt it
again and gives, in its row, release 1.1's figures: an ECO on that layout. Run 22
signed off release 1.2's first spare layout, built from a working tree
before commit ``9e2dfbc`` and never committed, and run 23 rebuilt all three releases from a clean
checkout; their rows give release 1.2's figures. Run 24 laid out and
signed off release 1.2.1's plan from a working tree before commit
``e025d0f``, and run 25 rebuilt all four releases from a clean checkout;
their rows give release 1.2.1's figures. Run 26 signed off release 1.2.1
again with three lock cases added to the bench, on the layouts that CI
rebuilt to the same sums, and ran the kit's extra DRC rules on it. Run 27
broke release 1.2.1's power down from run 26's sign-off data and laid or
ran nothing. Run 28 laid out release 2.0 in trials from the working tree;
its row gives the flow's own timing of the trial whose settings the
release took. Run 29 signed off release 2.0 three times from the working
tree; its row gives the third run, whose layout predates the release's
last changes to its repairs and scan chains. Run 30 signed off the layout
that ``make release-final`` builds, on the clean checkout that CI built it
on. Run 31 signed off release 2.0 laid out again after the mend of its
RTL, from the working tree, and run 32 the same layout from a clean
checkout by ``make signoff``, with ``--record``. Run 33 ran the two
checks of the command's open tool rows again, on the final DEFs of runs
26 and 31, and measured nothing else. Overflow is in tracks over the global router's reserve. Areas are
the L's, SRAMs included, except those of runs 1 and 14, which are the
synthesized cell area.
