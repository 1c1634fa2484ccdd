Release 1.0
===========

Release 1.0 is commit 2941a4b. It was cloned into a fresh checkout beside
the lock folder, with ``build/`` a link to an empty folder, and built and
judged there with the commands below, at 8 threads for the flow and ``-j 8``
for the sign-off command (``-j 6`` for the slice's release run, which ran
beside the top's layout and sign-off). Every layout of the release build is
byte for byte the layout of the working build that the recorded figures came
from (``final.def`` of both levels compared with ``cmp``), and each level's
``record`` check passed against ``runs/signoff.csv``.

=================================================  ========  ===========  =======================================
command                                            start     time         verdict
=================================================  ========  ===========  =======================================
``make signoff``                                   11:37:27  38 min 57 s  exit 2: top OPEN, own trunk checks
in it, ``signoff run signoff/caf_slice.toml``                             SIGNOFF PASS, 30 passed
in it, ``signoff run signoff/kluang_caf.toml``                            SIGNOFF OPEN, 30 passed, mutants open
in it, ``make own-checks``                                                17 run, 15 pass, own-trunks of both
                                                                          levels fail (listed)
in it, ``make own-sim-checks``                                            pass: scan 4 + 23 chains, MBIST 11
                                                                          SRAMs, reset 870 samples
``signoff run signoff/caf_slice.toml --release``   11:47:07  9 min 0 s    SIGNOFF PASS, 30 passed
``signoff run signoff/kluang_caf.toml --release``  12:16:24  11 min 57 s  SIGNOFF FAIL, 30 passed, mutants failed
``make handoff``                                   12:28:21  37 s         both levels' views agree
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

  FAIL  mutants      1 of 2 items passed, 712 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL kluang_caf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The seven survivors are traced in ``runs/2026-12-25_mutants.rst`` and listed
in ``signoff/pending``. The own trunk checks, which ``make signoff`` runs, fail
on the tapers listed there too (slice 1, top 7, longest 3.26 um).

Figures of the release build
----------------------------

=======================  =====================  =====================
figure                   caf_slice              kluang_caf
=======================  =====================  =====================
setup, slow corner       +0.836 ns              +0.656 ns
hold, fast corner        +0.056 ns              +0.059 ns
power, batch window      22.86 mW               120.69 mW
cells after synthesis    16,346                 25,893
die                      904.80 x 908.04 um     3,760.32 x 1,327.62 um
=======================  =====================  =====================

Hand-off views
--------------

Sizes in bytes and the first 16 hex digits of each file's SHA-256, from
``build/handoff`` of the release build. The three SPEF files of a level are
one extraction, because the kit's extraction rules hold one process corner.

==========  ======================  ==========  ================
level       view                    bytes       SHA-256
==========  ======================  ==========  ================
caf_slice   caf_slice.gds           22,700,608  7e49e22b2d5beeed
caf_slice   caf_slice.lef           107,253     072be859c353c454
caf_slice   caf_slice.v             2,297,732   8dc6969657ace3b9
caf_slice   caf_slice_pg.v          2,861,532   cda0631b686736b4
caf_slice   caf_slice_slow.lib      696,882     15ae39bcbd5fef67
caf_slice   caf_slice_typ.lib       701,967     96cd2b0817bdac96
caf_slice   caf_slice_fast.lib      705,315     7c0caa9420585122
caf_slice   caf_slice_slow.spef     24,593,109  2cbd165058584f28
caf_slice   caf_slice_typ.spef      24,593,109  2cbd165058584f28
caf_slice   caf_slice_fast.spef     24,593,109  2cbd165058584f28
caf_slice   caf_slice_func.sdc      100,208     b1f1c520bd53801d
caf_slice   caf_slice_shift.sdc     100,093     b4c2b86b867d68ef
caf_slice   caf_slice_bist.sdc      100,208     bbb0097bc72f2426
kluang_caf  kluang_caf.gds          69,014,698  8afa32ca28d0b1d6
kluang_caf  kluang_caf.lef          71,786      f5c6d7e0a481d888
kluang_caf  kluang_caf.v            4,750,286   b0175946356620a1
kluang_caf  kluang_caf_pg.v         5,755,775   b11fe66f11fe5197
kluang_caf  kluang_caf_slow.lib     570,372     be4929f3f293f058
kluang_caf  kluang_caf_typ.lib      577,427     59bbdc0ce273f78b
kluang_caf  kluang_caf_fast.lib     575,616     b0d2483fcfec0e80
kluang_caf  kluang_caf_slow.spef    57,931,182  03309c3c45f9e9ee
kluang_caf  kluang_caf_typ.spef     57,931,182  03309c3c45f9e9ee
kluang_caf  kluang_caf_fast.spef    57,931,182  03309c3c45f9e9ee
kluang_caf  kluang_caf_func.sdc     144,903     8de62d4b9a64d301
kluang_caf  kluang_caf_shift.sdc    142,979     49fd70880cdab33b
kluang_caf  kluang_caf_bist.sdc     144,903     fbe46900fb7ea6b2
==========  ======================  ==========  ================

Not run here: the kit's extra DRC rules, which the sign-off command leaves out
of a release over 10,000 cells, and DRC density; LVS of the supply netlist
against the GDS; the stricter antenna deck.
