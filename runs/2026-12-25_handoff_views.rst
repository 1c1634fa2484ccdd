Hand-off views of both levels
=============================

``make handoff`` at commit 2118d09 wrote the views of both levels from the
final layouts of commit 962b800 (slice ``final.def`` 7e603a2a and
``final.gds`` 2b83f509, top ``final.def`` 8e360118 and ``final.gds``
b7170938, the same top layout and slice views that the top's last whole
sign-off run read). The run took 37 s with ``THREADS=4`` and four sessions at
a time. Every one of the 26 items of the agreement check passed, and the six
mode files read back against the hand-off netlists without a warning.

==================================  ============  =============
view                                caf_slice     kluang_caf
==================================  ============  =============
GDS                                 22.7 MB       69.1 MB
LEF                                 0.11 MB       0.10 MB
netlist, with supplies              2.28, 2.84    4.71, 5.71 MB
Liberty, each corner                0.70 MB       0.58 MB
SPEF, each corner                   24.7 MB       58.5 MB
SDC, each mode                      0.10 MB       0.15 MB
all, with the logs                  104 MB        257 MB
==================================  ============  =============

The slice's hand-off LEF and its three Liberty files are byte for byte those
of the flow's slice views. The first mode files were written in the layout
session and then in OpenROAD, and both left out the ``set_case_analysis`` of
the mode, so a ``func`` file would have timed the scan paths. The mode files
are now written by OpenSTA from the hand-off netlist and SPEF, and hold the
case analysis (``test_mode`` and ``scan_en`` at 0 in ``func`` and ``bist``, at
1 in ``shift``).

Agreement check
---------------

The check was seen to fail on bad copies of the views, each made under
``build/handoff_bad`` and passed with ``--lef`` or ``--dir``:

=========================================  =================================================================
bad input                                  FAIL line
=========================================  =================================================================
top LEF with ``ahb_hsel`` renamed          ``FAIL kluang_caf ports: not in the netlist ahb_hsel_n, only in
                                           the netlist ahb_hsel``, and the same for the supply netlist,
                                           each Liberty and the GDS labels (exit 1)
top LEF with the height 1331.40 um         ``FAIL kluang_caf die: LEF 3760.320 x 1331.400, DEF 3760.320 x
                                           1327.620, GDS 3760.320 x 1327.620, ...`` (exit 1)
top ``shift`` SDC naming a module pin      ``FAIL kluang_caf shift SDC: 2 names that are no port or leaf pin
                                           of the netlist, nor one of its clocks: pin
                                           u_channelizer/u_adc_cdc/rst_n ...`` (exit 1)
slice checked against TopMetal2            ``FAIL caf_slice VDD: LEF layers TopMetal1, GDS label layers
                                           TopMetal1, not TopMetal2 alone`` (exit 1)
slice LEF with a pin shape as a polygon    ``FAIL caf_slice: ...polygon.lef:21: POLYGON in a pin port not
                                           read`` (exit 1)
top folder without ``kluang_caf_typ.lib``  ``FAIL kluang_caf: no file .../kluang_caf_typ.lib`` (exit 1)
=========================================  =================================================================

The read-back session on the same bad ``shift`` file printed
``Warning 363: kluang_caf_shift.sdc line 805, pin
'u_channelizer/u_adc_cdc/rst_n' not found.``. With a false path to that pin
added for one run to the top's ``shift.sdc`` and then removed,
``make build/handoff/kluang_caf/kluang_caf_shift.sdc`` stopped with
``the constraints do not read cleanly`` and left no file.

The renamed pin was made with
``sed 's/PIN ahb_hsel$/PIN ahb_hsel_n/; s/END ahb_hsel$/END ahb_hsel_n/'`` on
``build/handoff/kluang_caf/kluang_caf.lef`` and checked with
``python3 scripts/handoff/agree.py --level kluang_caf --dir
build/handoff/kluang_caf --def build/kluang_caf/final.def --map
$PLATFORM/sg13g2.map --supply-layer TopMetal2 --lef
build/handoff_bad/renamed.lef``.

Top timing model in a wrapper
-----------------------------

``make handoff-wrapper`` timed the top's slow and fast models in a wrapper
with the specification's port budgets, and read the sign-off port slacks from
the ``func`` timing facts of build/signoff/kluang_caf. Those facts hold the
worst path to each endpoint with its startpoint, so an input's figure is the
worst among the endpoints whose worst path starts at that input. Slack is in
ns. The reference latency is the clock arrival at the register that the
sign-off budgets count from.

======  ================  =====  =======  ==========  ========  ===============  =========
corner  interface         check  wrapper  wrapper,    sign-off  wrapper less     reference
                                          propagated            sign-off         latency
======  ================  =====  =======  ==========  ========  ===============  =========
slow    ADC inputs        setup  +17.936  +18.843     +17.688   +0.248           0.954
slow    ADC inputs        hold   +0.964   +0.034      +0.920    +0.045           0.954
slow    AHB-Lite inputs   setup  +5.152   +5.755      +5.154    -0.003           0.560
slow    AHB-Lite inputs   hold   +0.422   -0.205      +0.318    +0.104           0.560
slow    AHB-Lite outputs  setup  +8.032   +7.401      +7.909    +0.123           0.560
slow    AHB-Lite outputs  hold   +0.405   +1.004      +0.419    -0.014           0.560
slow    JTAG inputs       setup  +29.048  +29.688     +28.904   +0.144           0.690
slow    JTAG inputs       hold   +0.867   +0.210      +0.814    +0.054           0.690
slow    JTAG output       setup  +11.201  +10.557     +11.139   +0.062           0.690
slow    JTAG output       hold   +20.735  +21.364     +20.703   +0.032           0.690
slow    scan inputs       hold   +0.871   -1.504      +0.551    +0.320           --
slow    scan outputs      hold   +0.941   +1.840      +0.961    -0.020           --
fast    ADC inputs        setup  +20.020  +20.415     +20.064   -0.044           0.446
fast    ADC inputs        hold   +0.345   -0.060      +0.262    +0.083           0.446
fast    AHB-Lite inputs   setup  +6.752   +7.002      +6.771    -0.018           0.233
fast    AHB-Lite inputs   hold   +0.132   -0.121      +0.094    +0.037           0.233
fast    AHB-Lite outputs  setup  +8.399   +8.145      +8.384    +0.015           0.233
fast    AHB-Lite outputs  hold   +0.144   +0.393      +0.146    -0.001           0.233
fast    JTAG inputs       setup  +30.337  +30.622     +30.387   -0.050           0.340
fast    JTAG inputs       hold   +0.326   +0.034      +0.275    +0.051           0.340
fast    JTAG output       setup  +11.665  +11.378     +11.666   -0.001           0.340
fast    JTAG output       hold   +20.279  +20.560     +20.244   +0.036           0.340
fast    scan inputs       hold   +0.301   -0.676      +0.136    +0.166           --
fast    scan outputs      hold   +0.357   +0.750      +0.328    +0.029           --
======  ================  =====  =======  ==========  ========  ===============  =========

With ideal clocks the timer takes the model's clock tree delay of the clock
pin off the capture edge (0.48 ns for setup and 0.51 ns for hold on
``clk_fab`` at the slow corner, 2.28 ns for hold on ``clk_core``), so the
budgets count from the block's registers as sign-off's do. The ports then
agree with sign-off within 0.15 ns, except the slow ADC setup (0.25 ns) and
the scan inputs. With propagated clocks the budgets count from the clock
pins, and the input hold slack falls by about the reference latency: AHB-Lite
inputs to -0.205 ns at slow and -0.121 ns at fast, ADC inputs to -0.060 ns at
fast, and scan inputs to -1.504 ns at slow, where ``clk_core`` reaches its
registers after about 2.3 ns. Chip integration must therefore give these
budgets from the block's register clock, as the specification's budgets are
meant.

The model reads input hold up to 0.10 ns better than sign-off at the
functional ports and 0.32 ns better at the scan inputs (``scan_in[17]``, a
``clk_core`` chain: +0.877 against +0.551). The cause was not traced. The
scan inputs keep their hold checks in every mode, so the chip's margin there
should be taken from sign-off, not from the model.

Final layouts
-------------

On the final layouts of 0409676, ``make handoff`` passed every item of the
agreement check (47 s with ``THREADS=4``), and ``make handoff-wrapper``
against the top's final whole sign-off run gave:

======  ================  =====  =======  ==========  ========  ===============  =========
corner  interface         check  wrapper  wrapper,    sign-off  wrapper less     reference
                                          propagated            sign-off         latency
======  ================  =====  =======  ==========  ========  ===============  =========
slow    ADC inputs        setup  +19.498  +20.022     +19.323   +0.174           0.623
slow    ADC inputs        hold   +0.418   -0.270      +0.319    +0.099           0.623
slow    AHB-Lite inputs   setup  +5.266   +5.898      +5.260    +0.005           0.599
slow    AHB-Lite inputs   hold   +0.403   -0.251      +0.318    +0.085           0.599
slow    AHB-Lite outputs  setup  +8.013   +7.350      +7.904    +0.109           0.599
slow    AHB-Lite outputs  hold   +0.413   +1.049      +0.428    -0.015           0.599
slow    JTAG inputs       setup  +28.508  +29.425     +28.314   +0.195           0.942
slow    JTAG inputs       hold   +1.369   +0.431      --        --               0.942
slow    JTAG output       setup  +10.357  +9.423      +10.137   +0.220           0.942
slow    JTAG output       hold   +21.457  +22.375     +21.480   -0.023           0.942
slow    scan inputs       hold   +0.722   -1.515      +0.478    +0.244           --
slow    scan outputs      hold   +1.958   +2.877      +1.444    +0.513           --
fast    ADC inputs        setup  +20.664  +20.879     +20.622   +0.041           0.267
fast    ADC inputs        hold   +0.133   -0.155      +0.088    +0.045           0.267
fast    AHB-Lite inputs   setup  +6.801   +7.064      +6.825    -0.024           0.250
fast    AHB-Lite inputs   hold   +0.130   -0.143      +0.097    +0.032           0.250
fast    AHB-Lite outputs  setup  +8.394   +8.119      +8.373    +0.021           0.250
fast    AHB-Lite outputs  hold   +0.147   +0.411      +0.149    -0.001           0.250
fast    JTAG inputs       setup  +30.119  +30.503     +30.161   -0.041           0.405
fast    JTAG inputs       hold   +0.520   +0.126      --        --               0.405
fast    JTAG output       setup  +11.336  +10.942     +11.348   -0.012           0.405
fast    JTAG output       hold   +20.558  +20.943     +20.487   +0.071           0.405
fast    scan inputs       hold   +0.256   -0.702      +0.127    +0.129           --
fast    scan outputs      hold   +0.755   +1.133      +0.526    +0.229           --
======  ================  =====  =======  ==========  ========  ===============  =========

The functional ports agree with sign-off within 0.22 ns, the model again
reading a little better. The JTAG inputs have no hold figure in the sign-off
facts, because no endpoint's worst hold path starts at them. The scan outputs
read 0.51 ns better in the model at the slow corner; like the scan inputs,
their margin should be taken from sign-off.

Not checked
-----------

- Resets, ``test_mode`` and ``scan_en`` have no budget in the wrapper. Their
  bounds in the block's constraints are ``set_max_delay`` from the port,
  which the model cannot hold.
- The wrapper ran ``func`` only, at slow and fast. The typical model, and the
  ``shift`` and ``bist`` files, were read by their own sessions and by the
  agreement check, not timed against sign-off.
- ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and one bit of
  ``ahb_htrans`` have no timing arc in the model, so the wrapper reports no
  slack for them. This was not compared with the RTL.
- The three SPEF files of a level are one extraction and so identical. The
  hand-off GDS is the flow's, checked by sign-off, and the supply netlist was
  not run through LVS here.
- The mode files were not compared line by line with the sign-off session's
  own written constraints.
