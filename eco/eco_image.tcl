# Vanth-STB ECO picture

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Show the new cells highlighted over the placement, without supply straps and fill
select -type Inst -name eco_* -highlight 0
select -type Inst -name u_cfg.no_forward_q* -highlight 0
select -type Inst -name u_load*.match_refused* -highlight 0
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(ECO_IMAGE)
