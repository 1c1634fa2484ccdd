Lane count from the first synthesis
===================================

The slice was synthesized at every accepted lane count, 2 to 6, with the
project's synthesis script and the slice's functional constraints at the slow
corner, from the RTL of commit 2441649, the package constant changed in a copy
in the build folder. Counts are of every cell of the netlist, buffers and tie
cells included, before scan insertion.

=====  ======  ============  ====================
lanes  cells   area (um2)    cells against 17,000
=====  ======  ============  ====================
2      8,334   318,344       -8,666
3      10,346  345,064       -6,654
4      12,353  372,273       -4,647
5      14,348  400,073       -2,652
6      16,348  426,699       -652
=====  ======  ============  ====================

The area includes the two memories (186,361 um2). Each lane adds about
2,000 cells, two complex multipliers and two 28-bit accumulators with their
result registers. Six lanes come nearest the planned 17,000 cells, so
``LANES`` is 6. A pass then takes 1,034 cycles inside the slice, and the
batch sequencer measures 1,036 from ``cmd_pass`` to the results
(``FIGURE pass_cycles 1036`` of the workload run, bench at commit 2441649),
within the 1,040 allowed. A row of 16 columns takes three passes instead of
four.

The top synthesizes to 25,899 cells with the slices as blocks, against 15,000
planned and the 30,000 of its limits. The channelizer alone takes about
15,600: the CIC holds 1,536 state bits (four channels, two rails, six 32-bit
registers) and the FIR two 16-bit multipliers with their pipeline. Nothing
was cut or padded to meet the plan's figure. All levels together place about
31,000 top cells and four slices of about 18,200, some 104,000 cells.
