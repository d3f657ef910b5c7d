=============================================
Run 19: the kit's extra DRC rules at release
=============================================

Run 19 put the release layout through the kit's extra DRC rules once. An
ordinary run leaves them out by ``[decks] extra_rules = false``, and a
release run of over 10,000 cells leaves them out as well, so no earlier
layout of the block had been through them. The configuration
``signoff/sarm_extra.toml`` includes the same locked limits and block
settings as ``signoff/sarm.toml`` and turns the extra rules on. It was run
on commit ``70d2704`` as::

    signoff run signoff/sarm_extra.toml --only drc --out build/signoff/sarm.extra_drc

The layout is release 1.0's: the final DEF rebuilt from that commit has the
same SHA-256 (``e22ec671…``) as those of runs 17 and 18, and the GDS was
merged from it. The run ended as follows, after 4,122 s, most of it in the
one part of the extra rules that holds the front-end, resistor, seal and
pad rules, which runs on one core.

::

    PASS  drc          3 of 3 items passed, 4122 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL sarm-extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads ``ran 862 KLayout rules``, against 590 in the release
run 17 (1,680 s), and every report database of the run holds no marker.
The runs compare as given in the following table.

=========  ===========  =====  ========  =======
Run        Extra rules  Rules  Time (s)  Markers
=========  ===========  =====  ========  =======
17         no           590    1,680     0
19         yes          862    4,122     0
=========  ===========  =====  ========  =======

Nothing in the layout changes, and no row is added to ``signoff/pending``.
The SRAMs are black boxes in both runs, and the density rules were not run
in either, since the block is filled with the kit's fill cells only and the
chip's fill comes later (integration notes, section 10).
