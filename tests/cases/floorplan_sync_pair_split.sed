s/u_slot0\.u_sync_grant\.sync_q2\$_SDFF_PP0_/u_slot0.u_sync_grant.sync_hold$_SDFF_PP0_/g
