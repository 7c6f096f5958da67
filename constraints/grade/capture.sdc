source constraints/grade/period.sdc
source constraints/capture.sdc
