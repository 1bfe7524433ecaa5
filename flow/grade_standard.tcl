# CORE CLOCK
set core_period 714                 ;# ps at SS, 1.40 GHz
