Trial synthesis and the fine-lane count
=======================================

The RTL was synthesized with the flow's first Yosys script (hierarchical,
ABC mapped for delay at the slow corner) at each accepted lane count, with
the parameter set on the command line of a copy of the script. Cells are
Yosys's count of mapped cells, buffers included, macros as one cell each.

==========  ========  ====================
FINE_LANES  cells     area with macros
                      (um2)
==========  ========  ====================
24          42,122    2,451,855
32          50,256    2,520,281
40          59,018    2,591,883
==========  ========  ====================

A fine lane with its share of the output buffer costs about 1,100 cells, so
24 lanes come nearest the planned 38,000 cells, and FINE_LANES was set to 24.
No logic was added to reach a size.

The synthesis script then gained Yosys's Booth multipliers, arithmetic trees
and Kogge-Stone adders. At commit 7bb98d5 it gives 45,763 cells at 24
lanes (``build/dedisp/synth/stat.rpt``), still nearest 38,000 of the three
counts. The floorplan is sized from this netlist after scan replacement,
413,849 um2 of cells and 2,091,717 um2 of macros, which gives a core of
2898.92 by 1800.64 um at 48.0% and a die of 2919.16 by 1822.40 um. Row B
(4 x 683.10 um) then leaves three gaps of 55.20 um, flush with both core edges,
so it fits.
