# ===========================================================================
# period.sdc : core clock period of the 1.25 GHz grade
# ===========================================================================
# Times are in ps. Both modes of the grade read this file first, so the
# functional period and every bound derived from it come from this line.

set ::core_period 800
