..
   ==========================================================================
   r01_first_synthesis.rst : cell count and choice of G
   ==========================================================================

===========================
R01: first synthesis, G = 4
===========================

1. Result
=========

The full design (every unit, eleven SRAMs, G = 4) was synthesized at
7.692 ns on the slow library (``make synth``, RTL of commit db97274). The
counts are listed below.

=========================================  ==============
Figure                                     Value
=========================================  ==============
Cells, SRAMs included                      93,589
Registers                                  11,640
Buffers and ties                           5,468
Logic cells without buffers and ties       88,110
Standard-cell area                         1.363 mm2
SRAM area                                  1.651 mm2
Slack by the synthesis estimate            +0.12 ns
=========================================  ==============

2. Choice of G
==============

The plan sets G to the value whose size comes nearest 105,000 cells, lower
only at 150,000 logic cells or more. G = 4 gives 88,110 logic cells. G = 3
removes one group of four and two coefficient banks, so it lies further from
105,000, and G = 4 is kept.

G = 4 lands 16% under the planned 105,000 cells and its cell area is
1.36 mm2 against the estimate of 1.9 mm2. The specification's floorplan
section therefore derives the outline from the measured area. No function
was added or removed to move the count.
