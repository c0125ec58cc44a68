# Traunsee-COR functional mode

set mode func
set core_period 7.5
source constraints/common.sdc
