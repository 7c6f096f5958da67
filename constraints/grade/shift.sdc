source constraints/grade/period.sdc
source constraints/shift.sdc
