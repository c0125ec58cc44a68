# Traunsee-COR functional mode, 160 MHz grade

set mode func
set core_period 6.25
source constraints/common.sdc
