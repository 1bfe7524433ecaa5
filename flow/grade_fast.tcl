# CORE CLOCK
set core_period 666                 ;# ps at SS, 1.50 GHz
