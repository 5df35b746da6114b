set sdc_mode capture
source constraints/common.sdc
