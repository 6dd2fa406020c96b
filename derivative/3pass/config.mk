# Flow settings of the three-pass derivative
# The derivative is laid out from a patched copy of the design (PBS_ROOT is
# the copy), with the base's settings and scripts; only what differs is set
# here.

include $(PBS_ROOT)/flow/config.mk

# Threads
# The derivative runs beside the base in make signoff, on the cores that the
# base leaves free, at a count of its own so that it repeats.
export NUM_CORES = 7

# Floorplan
# The copy synthesizes to 58,395 cells which, with the 20 macros, take
# 12,244.9 um2, so a core of 194.105 x 121.315 um (1.6:1) starts at 52%.
export DIE_AREA = 0 0 196.265 123.475
export CORE_AREA = 1.08 1.08 195.185 122.395

# Clock tree
# The east taps hang 150 um from the root on a die 14 um wider than the base's,
# and reached their inputs 25 ps later than the base's at the first clock tree
# (r36), which put the balanced mean at 359 ps. A trunk of their own from a
# second drive beside the root gate brought them 31 ps earlier.
export PBS_TRUNK_EAST = 1

# A window read clock hung below a pass's tree root fell behind the balance
# delay after the gate, and the third pass's gate sits 115 um down the trunk:
# its read clock landed 40 ps short of the window's early bound behind an
# ICGx2 and a BUFx4 (r37). Each window read clock hangs on its gate's output
# through a BUFx12f, and the pass gates are ICGx5.
export PBS_PASS_GATE = ICGx5_ASAP7_75t_SL
export PBS_EARLY_AT_GATE = *.u_window_ram.u_macro/rclk
export PBS_EARLY_BUFFER = BUFx12f_ASAP7_75t_L

# Spare cells
# Clusters of 16 on a 16 um grid over the logic band, and one at the middle of
# each macro channel, placed after the scan chains are stitched (flow/spares.tcl;
# the specification's section "Spare cells"). A grid point keeps its cluster if
# the cluster fits within 2.5 um of it, about a cluster's width, which lets
# clusters step off the rows' cuts at the macro halos.
export PBS_SPARES = 1
export PBS_SPARE_PREFIX = pbs_spare_
export PBS_SPARE_PITCH = 16
export PBS_SPARE_REACH = 2.5
