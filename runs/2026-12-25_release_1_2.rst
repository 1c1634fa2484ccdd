Release 1.2
===========

Release 1.2 is commit 6b5fc8a. It adds the capture abort of the run record
Capture abort in metal alone, as a change in metal alone on the Release 1.1
databases. A clean clone of commit dcf8258 was made beside the lock folder,
with ``build/`` a link to an empty folder, and built and judged there at 8
threads for the flow, ``-j 8`` for the sign-off command inside ``make
signoff`` and ``-j 6`` for each of the two release runs, which ran side by
side.

``make signoff`` started at 20:48:02 at dcf8258. It rebuilt both Release 1.1
layouts byte for byte (``final.def`` SHA-256 6f9b9dd7 slice, c9e48162 top,
checked by ``make eco-base``), signed them off (caf_slice SIGNOFF PASS, 30
passed; kluang_caf SIGNOFF OPEN, 30 passed, mutants open), proved both final
netlists, ran the own checks (17 run, the trunk tapers of both levels fail
as listed) and the own simulation checks (all pass), and in ``eco-signoff``
built the change (``final.def`` 175f458c slice, e4ce5afb top, the same bytes
as the working build) and proved it. The change's slice run then failed on
one item, ``record``, because ``runs/signoff.csv`` lacked its
``timed_endpoints`` row, and its top run would have read no passing slice
run, so its power would have lacked the slices'. That ``make signoff`` was
stopped at 21:50. Commit 6b5fc8a added the two rows and the top's power with
the slices; the clone was moved on to it (``git pull``), which for the
sign-off changes ``runs/signoff.csv`` alone, and the change's part was run
again with ``make eco-signoff``.

=====================================================  ========  ===========  =======================================
command                                                start     time         verdict
=====================================================  ========  ===========  =======================================
``make signoff`` at dcf8258                            20:48:02  62 min       stopped in eco-signoff, as above
in it, ``signoff run signoff/caf_slice.toml``                                 SIGNOFF PASS, 30 passed
in it, ``signoff run signoff/kluang_caf.toml``                                SIGNOFF OPEN, 30 passed, mutants open
in it, final-netlist equivalence of both levels                               both jobs of each level EQUIVALENT
in it, ``make own-checks``, ``make own-sim-checks``                           17 run, own-trunks of both levels fail
                                                                              (listed); simulation checks all pass
``make eco-signoff`` at 6b5fc8a                        21:51:21  45 min 25 s  exit 2: top OPEN, own trunk checks
in it, ``make eco-top``                                                       both 1.1 DEFs OK against
                                                                              ``eco/base.sha256``; the change's
                                                                              layouts as in the working build
in it, change's final-netlist equivalence                                     both jobs of each level EQUIVALENT
in it, ``make eco-check-equivalence``                                         both jobs NOT-EQUIVALENT, as required
in it, ``signoff run signoff/caf_slice_eco.toml``                             SIGNOFF PASS, 31 passed
in it, ``signoff run signoff/kluang_caf_eco.toml``                            SIGNOFF OPEN, 31 passed, mutants open
in it, ``make eco-own-checks``                                                17 run, own-trunks of both levels fail
                                                                              (listed)
in it, ``make eco-own-sim-checks``                                            pass: scan 4 + 23 chains, MBIST 11
                                                                              SRAMs, 11 MBIST faults and the 2 runs
                                                                              that must fail, reset 870 samples,
                                                                              the abort run
in it, ``make eco-masks``                                                     6 of 38 layers differ
``signoff run signoff/caf_slice_eco.toml --release``   22:36:46  10 min 18 s  SIGNOFF PASS, 31 passed
``signoff run signoff/kluang_caf_eco.toml --release``  22:36:46  16 min 48 s  SIGNOFF FAIL, 31 passed, mutants failed
``make handoff``                                       22:53:39  49 s         both levels' views agree
``make handoff-wrapper``                               22:54:28  2 s          functional ports within 0.25 ns of
                                                                              the top's sign-off
=====================================================  ========  ===========  =======================================

Times are UTC on 2026-12-25. The release runs wrote to
``build/signoff/release_caf_slice_eco`` and
``build/signoff/release_kluang_caf_eco``, so that the runs of ``make
eco-signoff``, which the top's level and power checks read, stayed in place.

Verdicts
--------

caf_slice_eco passes its release run: every check passes and nothing is
open, ``frozen`` and ``record`` among them.

kluang_caf_eco fails its release run on one item, the mutant draw, which a
release run does not accept as open::

  FAIL  mutants      1 of 2 items passed, 1007 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL kluang_caf_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

It is the draw of Release 1.1 with the same seven survivors; the change adds
none, and the sign-off command still runs each mutant proof at 20 s of CPU
time with ``patience = 5``. The item is listed in ``signoff/pending``, and
``runs/2026-12-25_mutants.rst`` traces the survivors. The own trunk checks
fail on the tapers of 1.1 (slice 1 of 2.42 um, top 3 up to 2.51 um), which
the change leaves as they were.

Release 1.1 against Release 1.2
-------------------------------

Every figure below is from the whole sign-off runs of the release builds of
a720d99 (1.1) and 6b5fc8a (1.2), and from each build's own checks.

==========================  ======================  ======================
item                        1.1 (a720d99)           1.2 (6b5fc8a)
==========================  ======================  ======================
slice setup / hold          +0.900 / +0.078 ns      +0.900 / +0.078 ns
top setup / hold            +0.661 / +0.029 ns      +0.660 / +0.029 ns
flat setup / hold           +0.916 / +0.091 ns      +0.916 / +0.091 ns
abort's slowest path        none                    +0.804 ns (to mark_req)
scan shift setup, top       +5.182 ns               +5.182 ns
power, batch window         23.15 / 121.53 mW       23.15 / 121.54 mW
drop slice VDD / VSS, 1x    0.079% / 0.081%         0.079% / 0.081%
drop top VDD / VSS, 1x      0.358% / 0.255%         0.358% / 0.255%
both levels, 1.25x peak     0.547% / 0.419%         0.547% / 0.419%
EM worst class, 1.25x       17.2% (top Metal1)      17.2% (top Metal1)
EM worst via class          7.8% (TopVia2)          7.8% (TopVia2)
clock-path slew, worst      0.191 / 0.203 ns        0.191 / 0.203 ns
DRC, LVS, antennas          clean                   clean
coverage top, lines/branch  99.0% / 98.2%           99.0% / 98.3%
mutants, top full draw      23 of 30 (open)         23 of 30 (open)
cells added, moved          none                    0 and 0; 12 + 41 spares
nets rerouted               none                    slice 29, top 93
trunk tapers over 2 um      slice 1, top 3          slice 1, top 3
==========================  ======================  ======================

The top's hold slack is the scan-data path at the fast corner, as in 1.1;
the spares have no delay cell, and no path of the change comes near it. The
slice's abstract (pins, size, taps) and the top's are those of Release 1.1.

Masks
-----

``make eco-masks`` in the release build: Metal2, Via1, Via2, Metal3, Via3
and Metal4 differ from Release 1.1; the 32 other layers of the merged top,
every base layer among them, are unchanged.

Hand-off views
--------------

Sizes in bytes and the first 16 hex digits of each file's SHA-256, from
``build/handoff`` of the release build, written from the change's layouts.
Both LEF files are byte for byte those of Release 1.1. The three SPEF files
of a level are one extraction, because the kit's extraction rules hold one
process corner.

==========  ======================  ==========  ================
level       view                    bytes       SHA-256
==========  ======================  ==========  ================
caf_slice   caf_slice.gds           22,853,538  13a2fe72b6f0a7e7
caf_slice   caf_slice.lef           106,594     92987698abd7173d
caf_slice   caf_slice.v             2,309,529   89b5822bc181450e
caf_slice   caf_slice_pg.v          2,879,899   bb842f3736c2d262
caf_slice   caf_slice_slow.lib      697,668     84a16f1aa7ce1c58
caf_slice   caf_slice_typ.lib       701,592     474308e448b63cd0
caf_slice   caf_slice_fast.lib      706,974     9f24f420716c2f01
caf_slice   caf_slice_slow.spef     24,794,194  cd2d0923f7089cfa
caf_slice   caf_slice_typ.spef      24,794,194  cd2d0923f7089cfa
caf_slice   caf_slice_fast.spef     24,794,194  cd2d0923f7089cfa
caf_slice   caf_slice_func.sdc      103,052     27d270b40e649d1f
caf_slice   caf_slice_shift.sdc     102,937     8e3e4470794feb2f
caf_slice   caf_slice_bist.sdc      103,052     8b94f7daf44c90f7
kluang_caf  kluang_caf.gds          69,452,486  446d97829d460adf
kluang_caf  kluang_caf.lef          84,479      4ba2523b62c643ab
kluang_caf  kluang_caf.v            4,828,674   e8d53c5913c219f1
kluang_caf  kluang_caf_pg.v         5,869,143   bbbb0da5b4c11681
kluang_caf  kluang_caf_slow.lib     577,185     1b1e99477a4668e5
kluang_caf  kluang_caf_typ.lib      582,646     5ff6a002ebe9b035
kluang_caf  kluang_caf_fast.lib     581,080     c4ce015f0587691d
kluang_caf  kluang_caf_slow.spef    58,790,314  4a6e261177de7e55
kluang_caf  kluang_caf_typ.spef     58,790,314  4a6e261177de7e55
kluang_caf  kluang_caf_fast.spef    58,790,314  4a6e261177de7e55
kluang_caf  kluang_caf_func.sdc     145,337     5ffae8b7fee5e203
kluang_caf  kluang_caf_shift.sdc    143,413     0de7cde6e9df97a5
kluang_caf  kluang_caf_bist.sdc     145,337     4eca54ca9b1255ca
==========  ======================  ==========  ================


Not run here: the kit's extra DRC rules, which the sign-off command leaves out
of a release over 10,000 cells, and DRC density; LVS of the supply netlist
against the GDS; the stricter antenna deck; the top's release runs of
Release 1.1 (its release record gives them). ``.ci/run`` passed from a clean
clone with an empty HOME in 12 min 57 s at commit c1b9fb9, which differs from
6b5fc8a in the record rows of the change alone, and in 10 min 50 s at
119752b, which adds documents and the report generator.
