==============================================
Run 33: the sign-off command's tool rows again
==============================================

Run 33 ran again the two sign-off checks that signoff/pending holds open
as faults of the command, each alone with ``--only`` and an output folder
of its own, from the working tree of commit ``b30aef1``. The command was
signoff 1.6d, the version of runs 26 to 32. The layouts were the final
DEFs that the build of this checkout holds, with the sums of the runs
that the rows name (release 2.0 ``4a72cc4d…``, run 31, and release 1.2.1
``d9b539d8…``, run 26). Nothing else was built, laid out or measured.

1 Results
=========

The two checks gave the same findings as before, as listed in the
following table.

==============================  ==========  =====  ===============================
Row                             Check       Time   Finding
==============================  ==========  =====  ===============================
sarm-2p0:parasitics             parasitics  271 s  9 of 126,389 loaded nets with
                                                   no or partial parasitics at
                                                   each of the three corners,
                                                   spare tie nets, the five that
                                                   the report names being those
                                                   of run 32
sarm-1p2p1:frozen:layer/Metal1  frozen      189 s  11 of 12 items, layer/Metal1
                                                   with the same 25 Via1
                                                   enclosures as runs 24 to 26
==============================  ==========  =====  ===============================

The lines of the reports read as follows.

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 271 s
           fail slow_1p08V_125C: 9 of 126389 loaded nets have no or partial
           parasitics (unrouted or open?): spare_147_lo0, spare_148_lo0,
           spare_159_lo0, spare_169_lo0, spare_170_lo0 and 4 more
   OPEN  frozen       11 of 12 items passed, 189 s
           fail layer/Metal1: 25 changes: _000029_ (Via1_YY new at 621.12
           1109.64), _057601_ (Via1_XY new at 411.84 1029), ...

2 Decision
==========

Both rows stay in signoff/pending with their reasons unchanged. The
command's other checks were not run in this run, and release 2.0's
sign-off figures remain those of run 32.
