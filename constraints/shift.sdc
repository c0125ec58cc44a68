# Traunsee-COR scan shift mode

set mode shift
source constraints/common.sdc
