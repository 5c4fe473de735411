# the partition at 1.25 GHz: its settings at 1.125 GHz, with the changes below
include $(PROJECT)/flow/kvsu_bank/config.mk
