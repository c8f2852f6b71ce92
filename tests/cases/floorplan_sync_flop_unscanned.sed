s/^\( *- u_slot1\.u_sync_enable\.sync_q1\$_DFF_P_ \)SDFHx[0-9]_ASAP7_75t_[A-Z]*/\1DFFHQNx1_ASAP7_75t_L/
