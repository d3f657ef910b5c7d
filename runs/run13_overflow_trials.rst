=================================================
Run 13: global-route trials on the frozen outline
=================================================

Run 13 tried three more floorplan settings against the 13 tracks of
global-route overflow that run 10 left, each taken from synthesis through
the clock tree and judged by global routing alone (with the settings of
commit ``3daebbb`` otherwise). Trials B and C ran at seven threads beside
each other, so their figures are not exactly those that eight threads would
give.

The trials are given in the following table.

=====  ======================================================  ===========================
Trial  Change against run 10                                   Overflow (tracks, edges)
=====  ======================================================  ===========================
A      soft blockage of 60 µm under the coefficient SRAMs'     7, 7
       south ends (x 1,028 to 1,395)
B      as A, and the corner blockage grown to 100 µm           17, 15
C      as A, and the west-face sample pins spread from 260     5, 5
       to 520 µm
=====  ======================================================  ===========================

Trial A took the overflow off the coefficient SRAMs' south ends, and C
eased the notch's inner corner. None reached zero. What is left in C is five
edges of one track each, at the pin edge of bank 4, at the east end of the
middle band, at the notch corner and at the southwest corner of
coefficient SRAM 0, which is the spread that the last rounds of global
routing leave rather than one crowded place. No trial was taken into the
design, because none meets the target and each would need the full flow
and sign-off again. The overflow stays open in ``signoff/pending`` at run
10's 13 tracks.
