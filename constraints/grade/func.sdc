source constraints/grade/period.sdc
source constraints/func.sdc
