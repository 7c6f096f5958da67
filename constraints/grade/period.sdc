# core clock of the 1.12 GHz speed grade
set ::sdc_grade_period 893
