==========================================================
Run 28: first layouts of release 2.0
==========================================================

Run 28 laid out release 2.0 from its synthesis netlist, measured the power
of the first layout with sign-off's power check, and then tried changes to
the clock tree, placement and global routing against three of the
release's own targets: the clock pin slew, global-route overflow and the
proof against release 1.2.1. Each trial ran the whole flow, or the flow
from the placement of an earlier trial, at eight threads into a build
folder of its own, in about five minutes.

1 First layout and its power
============================

The first layout took release 2.0's RTL with the measures P1 to P5 of
section 15.2 of the design specification, and release 1.0's settings but
for the spare stage. Synthesis gave 96,509 cells and 20,843 registers, the
SRAMs aside, against release 1.2.1's 99,917 and 20,835, since the SRAM port registers
lost their load multiplexers to clock gates. Sign-off's power check alone
(``signoff run signoff/sarm_2p0.toml --only power``, 613 s) gave the
following figures, against release 1.2.1's of run 26.

============================  ===============  ===============  ==========
Figure (mW)                   Release 1.2.1    First layout     Goal
============================  ===============  ===============  ==========
``power_mw``                  30.668           14.901           26.0
``sequential_power_mw``       17.145           6.709            9.26
``clock_power_mw``            10.581           5.298            7.26
``combinational_power_mw``    2.404            2.357            --
``macro_power_mw``            0.537            0.537            --
============================  ===============  ===============  ==========

The breakdown of the same run (``scripts/power_breakdown``) puts 628
registers, 162 gates and the ten SRAMs ahead of every gate, against 3,004,
470 and 10 in release 1.2.1, and 403 buffers there taking 4.02 mW, against
908 and 8.97 mW. The bank engines fell from 12.49 to 2.88 mW. The saving
of 15.77 mW is 0.8 mW above the 15.0 mW that the plan expected with P5.
The sequential group fell by 10.44 mW against 10.5 expected, and the clock
group by 5.28 mW against 4.4, since P6 was taken at half of the tree's
power ahead of the gates and the tree lost more than that.

2 Proof against release 1.2.1
=============================

``make release-rtl-proof`` proved the first layout's synthesis netlist
equal to release 2.0's RTL, and then ended with no answer against release
1.2.1's RTL after 1,019 s, with 8,654 registers of release 1.2.1 that it
could not relate to release 2.0's. They are the operand slot registers,
which P5 put behind two gates in place of one. The same proof without P5
had ended EQUIVALENT, and a second try with the checker reading clock gates
as enables ended with no answer as well. Those registers hold the same
value in every cycle as in release 1.2.1, so they may not be cut from the
proof, and P5 was taken out of the release. Without it, the proof ends
EQUIVALENT in both steps (7 min 48 s of CPU in all).

3 Clock pin slew and overflow
=============================

The project's clock pin slew check read each trial's final layout with the
flow's own extraction standing in for the parasitics of all three corners,
so its figures at the slow corner are those of the slow cells on typical
wires. Sign-off's slow parasitics are larger, and only a sign-off run's
extraction decides the target. The overflow is the global router's count
over its 20% reserve at the end of the routing stage, after the repair on
global routes and the antenna repair. The trials are given in the
following table. Trials a, A and B held P5, and the others did not.

=====  ===============================================  ========  ==========  ======  =======  =====
Trial  Change                                           Overflow  Slew, slow  Over    Tree     Skew
                                                        (tracks)  (ps)        (pins)  cells    (ns)
=====  ===============================================  ========  ==========  ======  =======  =====
a      release 1.0's settings                           11        180.7       495     9,116    0.569
A      a, with a 120 ps limit on clock paths while      4         197.7       540     9,308    0.478
       the tree is built
B      a, without buf_2 in the tree, and a soft         7         188.2       139     9,228    0.497
       blockage west of the notch's inner corner
C1     B's tree cells, each loading at most 6% of its   7         192.5       19      9,108    0.378
       capacitance limit, every net routed again
       after the repair
C2     C1 at a placement density of 0.65                1         180.2       22      8,782    0.539
D      C2, with each gate's only buffer beside the      4         160.9       8       8,782    0.506
       gate
E      D, each cell loading at most 4% of its limit     1         138.6       0       8,797    0.463
=====  ===============================================  ========  ==========  ======  =======  =====

The first layout's 495 pins over 150 ps were the inputs of leaf buffers
that a buf_2 drove across a cluster, and the outputs of gates that drove
their first buffer over a long wire. A limit on clock paths made no
difference to the tree that was built. Without buf_2 and with each cell's
load bounded, the pins over were all gate outputs, since the kit's clock
gate comes in one size. With the buffer beside its gate, 532 of 538 gates,
8 pins stay over, the inputs of seven leaf buffers on one net that such a
moved buffer now drives. With each cell's load bounded at 4% of its limit
(E), no pin is over and the worst is 138.6 ps, on the output of a gate.
Trial E's settings are release 2.0's (``flow/config_2p0.mk``). Setup slack
on the flow's extraction stayed
between +1.006 and +1.249 ns in every trial, and hold at +0.081 to
+0.100 ns.

The overflow moved from place to place between trials, between 1 and 11
tracks on as many gcell edges, with no edge short of its physical tracks.
The hot spots of the first layout were the south end of bank 1's west
edge, where the gated clock nets of the west channel cross into the middle
band, the notch's inner corner, and Metal5 over bank 7, where a few nets of
that bank's engine reach cells that placement put in the coefficient
channel. A blockage at the corner moved it elsewhere (B), routing every net
again after the repair did not remove it (C1), and a lower density brought
it to 1 track on 1 edge at the south mouth of the coefficient channel (C2),
the figure that release 1.0 has had since run 15. Trial E ends at 1 track
on 1 edge as well. These are three different changes aimed at the cause,
and none removed the last track, so the target stays open in
``signoff/pending`` with that figure.
