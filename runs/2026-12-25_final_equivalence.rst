Equivalence of the final netlists
=================================

The sign-off's rtl check passes at both levels, with the note that it is not
a full proof. In the slice, 392 of 6,999 compare points rest on 64 random
runs of 20,000 cycles: the middle bits of the lanes' products
(``g_lane[*].u_mac_lane.ii``, ``iq``, ``qi``, ``qq``) and of the Doppler
rotator's (``u_doppler_rot.i_cos``, ``i_sin``, ``q_cos``, ``q_sin``). At the
top, 145 of 17,183 rest on them: the channelizer's filter and mixer products
(``u_channelizer.u_fir.product_*``, ``u_channelizer.u_mixer.product_*``) and
the power calculator's squares (``u_power_calc.u_square_stage.q``). The flow's
own equivalence check proved only the netlist after global placement, so the
clock trees, the repairs, the hold and port buffers and the antenna diodes
that follow it went unproved. This record covers the sign-off's time-out
factor on the rtl check and the flow's check run on the final netlists.

Every run here read the layouts of Release 1.0 (commit 2941a4b, which builds
the layouts of 0409676 unchanged). The stage sums of both levels match the
sources of fa99706, and both ``final.v`` files have the SHA-256 of the
release's hand-off netlists (``8dc6969657ace3b9`` for the slice,
``b0175946356620a1`` for the top). The layouts were not rebuilt. The machine
was shared with other runs throughout, at a load of 9 to 18 on 15 cores.

Patience on the rtl check
-------------------------

Each level was checked with ``signoff run signoff/scratch_LEVEL.toml --only
rtl --out build/rtl_pN_LEVEL -j 4``, where the scratch configuration
includes the level's own and adds ``patience = N``. The scratch files were
not committed. Patience 1 is the level's own configuration.

==========  ========  ==========  ===========  ===========================
level       patience  check, s    points open  note "not a full proof"
==========  ========  ==========  ===========  ===========================
caf_slice   1         155         392          stays
caf_slice   4         194         312          stays
caf_slice   16        194         312          stays, same points as at 4
kluang_caf  1         220         175          stays
kluang_caf  4         152         145          stays
kluang_caf  16        196         145          stays, same points as at 4
==========  ========  ==========  ===========  ===========================

Neither level reaches a full proof. The check's first proof step runs with
the same conflict limit of 3,000 at every patience (its command line in the
check's folder), so patience only lengthens the time-outs of the later steps.
Patience 16 gives the same points as 4 in about the same time, so those steps
already end within their time at 4. What stays open is the middle bits of
each product:

- caf_slice at 4 and 16: 268 bits of the 24 lane products and 44 of the
  rotator's four, bits 6 to 15, 16 or 17 of each. Patience 4 proves bits 4
  and 5 of every product and the top bit of most.
- kluang_caf at 4 and 16: ``u_fir.product_i`` and ``product_q`` bits 6 to
  31 (52), the four mixer products bits 6 to 21 (64), and
  ``u_power_calc.u_square_stage.q`` bits 35 to 49 and 68 to 81 (29). These
  are the same 145 points as in the top's whole sign-off run in the build
  folder of the release layouts.

At patience 1 the top's count depends on the load. The whole run of Release
1.0 left 145 points, and the run here, beside other runs on the machine, left 175,
among them ``u_csr.geometry_bad``, a register outside any product. Patience 4
gave 145 at both loads tried. The slice gave 392 at patience 1 in both runs.

Patience is not set in the slice's configuration, since it leaves the proof
incomplete. At 4 it would close 80 more points for about 40 s a run.

Final netlists
--------------

``make slice-equivalence-final`` and ``make top-equivalence-final`` compare each
level's ``final.v`` with the RTL, the same way as the check of the placed
netlist: two jobs on 8 threads, with the scan outputs taken off both sides
and ``scan_en`` held at 0, the first with ``test_mode`` at 0 and the second
with it free. The router writes ``final.v`` without fill cells. The script
that prepares it for the equivalence checker takes off the scan outputs and
the antenna diodes (1 in the slice, 800 at the top). These layouts hold no
decap or tap cells. The widening of the clock trunks rewrites wire paths of
nets that exist already, so it changes no cell or connection. The slices
are compared at their pins at the top, as before.

Both targets run in ``make signoff``, after each level's layout, and a
failure is listed as ``slice-equivalence`` or ``top-equivalence``. Here they
were run alone with ``make -o build/LEVEL/final.v``, so that make would not
rerun the route stage.

==========  =====================  ================  ===================  =========
level       job                    result            compare points       job, s
==========  =====================  ================  ===================  =========
caf_slice   ``test_mode`` at 0     proved            771 and 11,296       9.0
caf_slice   ``test_mode`` free     proved            771 and 11,296       7.8
kluang_caf  ``test_mode`` at 0     proved            1,553 and 28,068     3.6
kluang_caf  ``test_mode`` free     proved            1,553 and 28,068     3.6
==========  =====================  ================  ===================  =========

Compare points are those of the reference and of the netlist, with none
open in any job. The slice's compare points include every output (120), the
memories' input pins (564) and the next state of 2,134 stores, the top's 36
outputs, 1,238 pins of the slices and memories, and 5,396 stores. The whole
target took 17.6 s at the slice and 8.1 s at the top, with the reference
netlist and the checker's copy of the netlist. The placed netlists, checked
again with the changed script, were proved with the same compare points in
11.6 s and 8.1 s. The checker's verdict lines are in the equivalence
excerpts of the tools notes.

These proofs hold for the registers that the rtl check leaves to random
cycles, since no register's next state stays open. They compare with the
reference netlist that synthesis writes from the RTL, not with the sign-off
command's own reading of it, so the note of the rtl check stays.

The build folder held no synthesis stages of the top, which the checker reads
as hints. Synthesis was run again into a scratch folder, gave a netlist equal
byte for byte to ``build/kluang_caf/1_synth.v``, and its stages were copied
in. At the top the checker used none of them, because the stages do not
define the slices, and proved both jobs without.

Changed netlist
---------------

``make check-equivalence-final`` copies the slice's ``final.v``, makes its first
``sg13g2_nand2_1`` an ``sg13g2_and2_1`` and runs the same check on the copy.
It passes only when the check ends with a difference found (exit 1). A proof,
no answer or a crash fails it. The run took 51 s and passed. The project's
lines of it::

  python3 scripts/swap_gate.py build/caf_slice/final.v build/caf_slice/final_mutant.v
  swapped _14383_: sg13g2_nand2_1 made sg13g2_and2_1, pin Y now X

Both jobs found the difference, the first at ``bist_sig[14]`` and the second
at ``bist_sig[11]``, with 32 differing points, and both named ``_14383_`` as
the one cell whose change mends all of them. The gate lies in the slice's
BIST logic, whose signature reaches ``bist_sig``.

Layouts of Release 1.1
----------------------

On the layouts of commit a720d99, with spare cells in both levels, both
final netlists were proved again (``make slice-equivalence-final
top-equivalence-final``, both jobs of each level EQUIVALENT, exit 0), and
the top's sign-off rtl check, now at ``patience = 5``, left 147 of 17,183
points to random runs. The spare cells drive nothing, so they add no compare
point. The release build of a720d99 runs these steps in ``make signoff``
(``runs/2026-12-25_release_1_1.rst``).

Not run
-------

- ``make signoff`` as a whole on the layouts of Release 1.0. The new steps
  ran alone on them, and in the whole ``make signoff`` of Release 1.1.
- The changed netlist at the top. The negative run is made on the slice,
  whose check takes the same path.
- Glitches on clocks and resets at the top, where the checker runs without
  its rule against them because it has four clocks, and clock domain
  crossings at both levels, which it does not sign off. The sign-off command
  checks the crossings.
- The layout table of the runs gets no row, since these runs give no timing,
  routing or area figures.
