# expect: no chain reaches 1 of the scan flops
# a synchronizer flop becomes a scan flop that no chain reaches
/^COMPONENTS /,/^END COMPONENTS/ {
  / DFFHQNx1_ASAP7_75t_L / {
    s// SDFHx1_ASAP7_75t_L /
    :rest
    n
    b rest
  }
}
