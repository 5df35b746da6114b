set sdc_mode flow_test
source constraints/common.sdc
