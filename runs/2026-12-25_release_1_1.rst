Release 1.1
===========

Release 1.1 is commit a720d99. It was cloned into a fresh checkout beside
the lock folder, with ``build/`` a link to an empty folder, and built and
judged there with the commands below, at 8 threads for the flow, ``-j 8``
for the sign-off command inside ``make signoff`` and ``-j 6`` for each of
the two release runs, which ran side by side. Both layouts of the release
build are byte for byte the layouts of the working build that the recorded
figures came from (``final.def`` of both levels compared with ``cmp``,
SHA-256 6f9b9dd7 for the slice and c9e48162 for the top), and each level's
``record`` check passed against ``runs/signoff.csv``. Release 1.0 stays at
commit 2941a4b, which this release does not change.

=================================================  ========  ===========  =======================================
command                                            start     time         verdict
=================================================  ========  ===========  =======================================
``make signoff``                                   16:09:13  40 min 59 s  exit 2: top OPEN, own trunk checks
in it, ``signoff run signoff/caf_slice.toml``                             SIGNOFF PASS, 30 passed
in it, final-netlist equivalence of both levels                           both jobs of each level EQUIVALENT
in it, ``signoff run signoff/kluang_caf.toml``                            SIGNOFF OPEN, 30 passed, mutants open
in it, ``make own-checks``                                                17 run, 15 pass, own-trunks of both
                                                                          levels fail (listed)
in it, ``make own-sim-checks``                                            pass: scan 4 + 23 chains, MBIST 11
                                                                          SRAMs, 11 MBIST faults and the 2 runs
                                                                          that must fail, reset 870 samples
``signoff run signoff/caf_slice.toml --release``   16:50:12  7 min 53 s   SIGNOFF PASS, 30 passed
``signoff run signoff/kluang_caf.toml --release``  16:50:12  13 min 28 s  SIGNOFF FAIL, 30 passed, mutants failed
``make handoff``                                   17:03:44  34 s         both levels' views agree
``make handoff-wrapper``                           17:05     under 1 min  functional ports within 0.25 ns of
                                                                          the top's sign-off
=================================================  ========  ===========  =======================================

Times are UTC on 2026-12-25. The release runs wrote to
``build/signoff/release_caf_slice`` and ``build/signoff/release_kluang_caf``,
so that the runs of ``make signoff``, which the top's level and power checks
read, stayed in place.

Verdicts
--------

caf_slice passes its release run: every check passes and nothing is open.

kluang_caf fails its release run on one item, the mutant draw, which a
release run does not accept as open::

  FAIL  mutants      1 of 2 items passed, 807 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL kluang_caf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The seven survivors, the proofs with ``patience = 5`` and the proofs run by
hand are in ``runs/2026-12-25_mutants.rst``, and the item is listed in
``signoff/pending``. The own trunk checks, which ``make signoff`` runs, fail
on the tapers listed there too (slice 1 of 2.42 um, top 3 up to 2.51 um).

Changes from Release 1.0
------------------------

=======================  ==========================  ==========================
item                     1.0 (2941a4b)               1.1 (a720d99)
=======================  ==========================  ==========================
spare cells              none                        slice 325, top 512
top outline              from the netlist's area     fixed, same die
TopMetal2 straps         6 um                        12 um
worst via, 1.25x peak    32.3% (TopVia2)             7.8% (TopVia2)
top drop VDD / VSS, 1x   0.627% / 0.418%             0.358% / 0.255%
slice setup / hold       +0.836 / +0.056 ns          +0.900 / +0.078 ns
top setup / hold         +0.656 / +0.059 ns          +0.661 / +0.029 ns
power, batch window      22.86 / 120.69 mW           23.15 / 121.53 mW
cells after synthesis    16,346 / 25,893             16,346 / 25,860
placed cells, all        108,657                     110,699
trunk tapers over 2 um   slice 1, top 7 (3.26 um)    slice 1, top 3 (2.51 um)
final-netlist proof      none                        both levels, full
MBIST with SRAM faults   none                        11 faults on the netlists
=======================  ==========================  ==========================

The top's tap pins keep their x positions and edges. Their shapes follow the
12 um straps, so the tap centres move up or down by 3 to 9 um and the LEF's
tap pins are 12 um high. The signal pins of both abstracts and both die
sizes are those of Release 1.0, compared shape by shape (183 pins at the top,
239 in the slice).

Hand-off views
--------------

Sizes in bytes and the first 16 hex digits of each file's SHA-256, from
``build/handoff`` of the release build. The three SPEF files of a level are
one extraction, because the kit's extraction rules hold one process corner.

==========  ======================  ==========  ================
level       view                    bytes       SHA-256
==========  ======================  ==========  ================
caf_slice   caf_slice.gds           22,831,636  42e7118228340eba
caf_slice   caf_slice.lef           106,594     92987698abd7173d
caf_slice   caf_slice.v             2,308,784   bf1a9fd45e6417d1
caf_slice   caf_slice_pg.v          2,879,154   0a54f92e92bafa24
caf_slice   caf_slice_slow.lib      697,307     87b1aefbcc3b25d1
caf_slice   caf_slice_typ.lib       701,634     ee078be4102ae178
caf_slice   caf_slice_fast.lib      707,129     f42bb9a783cd0cdc
caf_slice   caf_slice_slow.spef     24,719,500  e416baf76e3a439c
caf_slice   caf_slice_typ.spef      24,719,500  e416baf76e3a439c
caf_slice   caf_slice_fast.spef     24,719,500  e416baf76e3a439c
caf_slice   caf_slice_func.sdc      103,052     7fb6909ca2a2235b
caf_slice   caf_slice_shift.sdc     102,937     d9293554b9950646
caf_slice   caf_slice_bist.sdc      103,052     f76856d23949c4fd
kluang_caf  kluang_caf.gds          69,354,416  f8ddfba63be55762
kluang_caf  kluang_caf.lef          84,479      4ba2523b62c643ab
kluang_caf  kluang_caf.v            4,825,108   a903db85a87df314
kluang_caf  kluang_caf_pg.v         5,865,577   558a588982f6efbd
kluang_caf  kluang_caf_slow.lib     577,107     ab8e4d2587643fb8
kluang_caf  kluang_caf_typ.lib      582,658     9fbb6fd2ab48f4d1
kluang_caf  kluang_caf_fast.lib     581,104     c0fd45eb0dc00cf5
kluang_caf  kluang_caf_slow.spef    58,558,987  c14e747f90bb793e
kluang_caf  kluang_caf_typ.spef     58,558,987  c14e747f90bb793e
kluang_caf  kluang_caf_fast.spef    58,558,987  c14e747f90bb793e
kluang_caf  kluang_caf_func.sdc     145,337     4a8eb4a191f4ec87
kluang_caf  kluang_caf_shift.sdc    143,413     3e2e868ad2b3f7cb
kluang_caf  kluang_caf_bist.sdc     145,337     fc45c30afc7e2091
==========  ======================  ==========  ================

Not run here: the kit's extra DRC rules, which the sign-off command leaves out
of a release over 10,000 cells, and DRC density; LVS of the supply netlist
against the GDS; the stricter antenna deck; a CI run on the release commit
itself. ``.ci/run`` passed from a clean clone with an empty HOME in 7 min 44 s
at commit 96243dc, which differs from a720d99 in documents, run records and
the text of one pending row.
