Trial synthesis and the number of lanes
=======================================

``LANES`` was to be set from 16 to 20 to the value whose caller comes nearest 27,000 cells. The first synthesis at
16 lanes was already over, so 16 stays and the planned size is corrected.

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - synthesis
     - cells
     - flip-flops
   * - first caller RTL
     - 16
     - the flow's (hierarchical, no ABC, LVT, RVT and SLVT)
     - 41,683
     - 7,474
   * - after the RTL timing fixes
     - 16
     - the flow's
     - 41,276
     - 7,676
   * - after the RTL timing fixes
     - 16
     - flat, with ABC, typical corner (estimate only)
     - 26,914
     -

The difference is the mapping, not the logic. Without ABC, Yosys maps its generic gates one to one, which the flow
needs because ABC's area mapping left the 8 x 8 multipliers and the activation's adders about 270 ps short at the
slow corner. The corrected planned size of a caller is therefore 41,300 cells at 16 lanes, about 5,350 um2 of
standard cells before scan and repair. The locked ceiling of 54,000 cells still holds with a margin of 31%. The core
was sized from this area at 54% utilization, which gives 183.9 x 170.9 um instead of the planned 170 x 158 um, and
a top of 790.3 x 395.3 um instead of 736 x 368 um.
