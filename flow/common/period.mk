# -----------------------------------------------------------------------------
# period.mk  Core clock period of the layout flow
# -----------------------------------------------------------------------------

# The 1.0 GHz grade is signed off at the constraints' 1,000 ps. Every level's
# layout is built at 909 ps, so that the grade keeps the 91 ps that release
# 1.6's layouts were closed with, and the same layouts are timed at 909 ps as
# the record of the 1.1 GHz grade.
IMPLEMENTATION_PERIOD_PS := 909
