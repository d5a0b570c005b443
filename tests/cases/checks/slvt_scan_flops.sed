# Map every scan flop to its SLVT twin
s/^\( *SDFH[A-Za-z0-9]*\)_ASAP7_75t_[RL] /\1_ASAP7_75t_SL /
