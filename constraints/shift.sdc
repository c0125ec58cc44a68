# Traunsee-COR scan shift mode

# The crossings keep the bound of the functional clk_core period in shift mode too.
set mode shift
set core_period 6.25
source constraints/common.sdc
