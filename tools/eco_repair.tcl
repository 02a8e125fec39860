# The router's repair weighs area against slack over the whole block and
# stopped 15 ps short of the margin on the ECO's few hundred cells. A higher
# price on the period lets it spend more area on their paths.
set_opt_config -area_per_period 20
