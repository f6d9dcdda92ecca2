# CELLS KEPT FROM REPAIR
# The platform's list. The clock gates are instantiated in the RTL and never inserted by repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
