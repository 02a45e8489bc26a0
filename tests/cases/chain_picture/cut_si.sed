# expect: chain [0-9]+ has 0 successors
/^NETS /,/^END NETS/ {
  / ( [^ ]* SI )/ {
    s/ ( [^ ]* SI )//
    :rest
    n
    b rest
  }
}
