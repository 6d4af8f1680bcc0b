# ============================================================================
# spc_outline_base.toml  Supply sources of the base outline
# ============================================================================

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
  ["met5", 1.6, 1346.7], ["met5", 2172.82, 1346.7],
]
sources.vssd1 = [
  ["met5", 1.6, 93.5], ["met5", 2172.82, 93.5],
  ["met5", 1.6, 273.5], ["met5", 2172.82, 273.5],
  ["met5", 1.6, 453.5], ["met5", 2172.82, 453.5],
  ["met5", 1.6, 633.5], ["met5", 2172.82, 633.5],
  ["met5", 1.6, 813.5], ["met5", 2172.82, 813.5],
  ["met5", 1.6, 993.5], ["met5", 2172.82, 993.5],
  ["met5", 1.6, 1173.5], ["met5", 2172.82, 1173.5],
  ["met5", 1.6, 1353.5], ["met5", 2172.82, 1353.5],
]
