source constraints/grade/period.sdc
source constraints/mbist.sdc
