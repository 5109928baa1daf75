set clock_period_ps 941
set map_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*}
set map_dont_use_vt {*_SL}
