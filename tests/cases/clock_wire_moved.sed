/^    - clock_stage_1512_net /,/ ;$/ s/+ ROUTED Metal2 /+ ROUTED Metal4 /
