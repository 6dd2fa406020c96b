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
# Placeholder until the derivative's own first synthesis sizes it.
export DIE_AREA = 0 0 196.833 123.831
export CORE_AREA = 1.08 1.08 195.753 122.751
