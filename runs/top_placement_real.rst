==============================================
Top placement around the synthesized partition
==============================================

The top's outline was drawn again around the partition's placed abstract (169.6 x 208.4 um), with the
notch at half the width and a third of the height as the specification gives it. The die is an L of
399.4 x 868.6 um. Floorplan, grid and global placement completed and the landing check is clean, but the
timing does not meet the placement target:

::

    WNS -7698.4 ps, TNS -17397596.8 ps (slow corner, func_aged, placement parasitics)
       slack  depth   ends  from -> to
     -7698.4     14      1  part_reset_n -> u_part3
     -7625.6      9     32  u_regs/cfg_wdata -> u_part0
     -7560.4      2      1  smp_in_valid -> u_part2

Every path into a partition fails by about 7.5 ns. The abstract was written from the partition's global
placement, before any repair, where an input pin drives hundreds of loads unbuffered, so its setup arcs are
meaningless. These figures say nothing about the design until the abstract comes from a repaired, and later
a routed, partition.

The top's own paths are not affected by that and miss by up to 247 ps, against -28.3 ps on the planned
outline. The die has twice the area, and the loop logic and the register file now sit hundreds of microns
from the partitions' pins:

::

       -247.2     27     32  u_gather/est_valid_entry -> u_gather/matrix_write_data
       -233.0     36     19  u_coef_dist/pilot_imag -> u_coef_dist/product_ri
       -230.2     42     22  u_coef_dist/pilot_imag -> u_coef_dist/product_ii
       -183.9     39     35  u_interp/weight -> u_interp/product_real
       -161.9      2      4  u_out_retime/smp_out_data -> smp_out_data

The fixes that follow are an abstract from the repaired partition, a second stage in the 16x16 products of
the coefficient and interpolator multipliers, and a register on the estimate path at the gather's input.
Global placement took 29 minutes on 4 threads.
