# Core reset synchronizer output tied high, so the core domain never resets
/^ *sg13g2_[a-z0-9_]* \\u_core_reset\.released\$_DFF_PN0_ /,/;$/ s/\.Q(\\u_core_reset\.released )/.Q()/
/^ *wire \\u_core_reset\.released ;$/a\
 sg13g2_tiehi xstate_case_released_tie (.L_HI(\\u_core_reset.released ));
