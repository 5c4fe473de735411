# the partition at 1.25 GHz: its settings at 1.125 GHz, with the changes below
include $(PROJECT)/flow/kvsu_bank/config.mk

# Spares on a finer grid, as the reach shrinks to 13 um with the grade's slack (specification, Speed
# grades).
export SPARE_PITCH = 12.096
