# Echo partition
include = "signoff/echo_partition.limits.toml"
design = "designs/echo_partition.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
