# Traunsee-COR functional mode

set mode func
set core_period 6.25
source constraints/common.sdc
