Area of the 2.0 top by unit
===========================

Release 2.1 works to a cell budget for each unit of the top. The budget rests
on the cells of each unit as the project's own synthesis builds them from the
sources of Release 2.0, with the units kept as modules. Synthesis keeps every
module of the top optimised across its borders, with hard borders around
``csr`` and ``ahb_bridge``, and writes a flat netlist in which each cell's
name begins with its unit's path (``tools/synth.tcl``, commit 66a1fa3). The
2.0 sources, synthesized at that commit, give 27,679 cells (27,672
standard cells, three SRAMs and four slices), against 27,696 flat in the
release run of 3ea584b.

``make unit-cells`` (``scripts/unit_cells.py``) counts the cells and their
area by the path of their unit. ``chan_mixer`` includes its two sine tables,
``mbist_ctrl`` its three march engines, and ``csr`` the read multiplexer of
every register. The memory wrappers are the SRAMs' tie and gate cells, and
the top-level glue is what synthesis left outside every unit.

::

  ===============================  ======  =========  ==========  ======
  unit                             cells   registers  area (um2)  share 
  ===============================  ======  =========  ==========  ======
  adc_cdc                          502     253        15,030      1.8%  
  chan_mixer                       3,532   301        45,159      12.8% 
  chan_cic                         8,105   1,792      146,178     29.3% 
  chan_fir                         4,386   462        59,269      15.8% 
  chan_out                         197     90         5,499       0.7%  
  channelizer control              64      8          816         0.2%  
  csr                              1,650   418        32,545      6.0%  
  ahb_slave                        137     57         3,485       0.5%  
  ahb_bridge                       101     89         4,527       0.4%  
  batch_seq                        1,253   290        23,150      4.5%  
  power_calc                       2,293   323        34,824      8.3%  
  map_writer                       551     255        15,205      2.0%  
  peak_refine                      2,398   520        43,017      8.7%  
  slice_write_stage (2)            130     130        6,369       0.5%  
  jtag_tap                         459     174        11,002      1.7%  
  mbist_ctrl                       1,527   362        28,877      5.5%  
  reset and synchronizer wrappers  14      14         686         0.1%  
  memory wrappers                  90      0          657         0.3%  
  top-level glue                   283     0          2,449       1.0%  
  ===============================  ======  =========  ==========  ======
  total                            27,672  5,538      478,744     100.0%
  ===============================  ======  =========  ==========  ======
  7 macros and slices not counted

The channelizer holds 16,786 cells, 61% of the top. The CIC alone is 29%:
its six state arrays of four channels by 64 bits are 1,536 registers, and
nine 64-bit read multiplexers take most of its 1,300 ``a22oi`` and 1,000
``nand2`` cells. ``power_calc`` builds two 16-bit squares from six byte
products in one cycle for results that arrive at one a lane, and
``peak_refine`` holds two differences and a wide compare beside its divider.

Placed cells by class
---------------------

``make cell-classes`` (``scripts/cell_classes.py``) sorts the cells of a DEF
by their names and masters. The 2.0 top's final DEF, from the release build
of 3ea584b, places 37,278 cells, as the sign-off command counts them:

::

  ================================  =========  ============
  class                             cells (1)  area um2 (1)
  ================================  =========  ============
  physical only (fill, decap, tap)  53,205     490,559     
  antenna diodes                    793        4,316       
  macros and slices                 7                      
  spares and their ties             480        6,695       
  ties                              1,011      7,337       
  clock tree                        1,259      22,920      
  hold buffers                      110        1,058       
  reset and scan-enable trees       1,194      18,645      
  port buffers                      127        943         
  repair buffers                    4,394      37,979      
  logic restructured by repair      2,715      28,214      
  logic from synthesis              25,195     540,942     
  placed cells                      37,278     669,049     
  ================================  =========  ============
  (1) the release build of 3ea584b, kluang_caf/final.def

Repair added 4,394 buffers and restructured 2,715 cells, 19% of the placed
cells, most of them on wires that cross the 3.76 mm strip. Every register
without a reset takes a tie cell on its reset pin (1,011). The clock tree,
the reset and scan-enable trees, hold buffers, port buffers, spares and
antenna diodes add 4,073 cells more.

Budget
------

The specification's budget table (Budgets) gives each unit a cell budget
that sums to 23,814, below the goal of 24,000. The largest levers are the
plan's: the CIC's read multiplexers, the power stage's multipliers at the
rate at which results arrive, the mixer's tables and products, and the peak
unit's arithmetic.
