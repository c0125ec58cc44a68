# Traunsee-COR functional mode

set mode func
source constraints/common.sdc
