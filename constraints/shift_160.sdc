# Traunsee-COR scan shift mode, 160 MHz grade

set mode shift
set core_period 6.25
source constraints/common.sdc
