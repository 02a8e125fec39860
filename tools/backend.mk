# CLOCK TREE LIMITS
# The router's tree builder spends skew on timing unless -max_skew bounds it.
# The slew aim at SS keeps register clock pins under 60 ps at the typical
# corner, where release 1.0 read 0.64 times its SS aim. Both are in ps.
export CTS_ARGS ?= -max_skew 15 -max_slew 70
# Speed grade 1200 read 80 ps at SS and 61.5 ps at TT on its gated leaves
# with the aim of 70 (run H4), so its aim is lower.
GRADE_CTS_ARGS ?= -max_skew 15 -max_slew 62
# FUNCTIONAL ECO
# The ECO stage sources this hook before its repairs.
ECO_PNR_ENV ?= ECO_REPAIR_HOOK=tools/eco_repair.tcl
# The derivative smem64 takes the grade's slew aim, since its gated leaves
# spread over a die half as large again.
SMEM64_CTS_ARGS ?= -max_skew 15 -max_slew 62
