# ============================================================================
# spc_outline_short.toml  Die goal and supply sources of the shorter outline
# ============================================================================

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The base outline's goal less the north strip across the die's width,
# 3,060,000 - 2174.42 x 54.40 um2
[[goal]]
figure = "die_area_um2"
max    = 2941711

# ----------------------------------------------------------------------------
# Supply sources
# ----------------------------------------------------------------------------
# The west and east ends of every met5 strap, on the strap's centre line
[power]
sources.vccd1 = [
  ["met5", 1.6, 86.7], ["met5", 2172.82, 86.7],
  ["met5", 1.6, 266.7], ["met5", 2172.82, 266.7],
  ["met5", 1.6, 446.7], ["met5", 2172.82, 446.7],
  ["met5", 1.6, 626.7], ["met5", 2172.82, 626.7],
  ["met5", 1.6, 806.7], ["met5", 2172.82, 806.7],
  ["met5", 1.6, 986.7], ["met5", 2172.82, 986.7],
  ["met5", 1.6, 1166.7], ["met5", 2172.82, 1166.7],
]
sources.vssd1 = [
  ["met5", 1.6, 93.5], ["met5", 2172.82, 93.5],
  ["met5", 1.6, 273.5], ["met5", 2172.82, 273.5],
  ["met5", 1.6, 453.5], ["met5", 2172.82, 453.5],
  ["met5", 1.6, 633.5], ["met5", 2172.82, 633.5],
  ["met5", 1.6, 813.5], ["met5", 2172.82, 813.5],
  ["met5", 1.6, 993.5], ["met5", 2172.82, 993.5],
  ["met5", 1.6, 1173.5], ["met5", 2172.82, 1173.5],
]
