# expect: chain [0-9]+ has 2 successors
# the first scan input in the nets is also joined to the next net that drives one
/^NETS /,/^END NETS/ {
  / ( [^ ]* SI )/ {
    h
    x
    s/.*\(( [^ ]* SI )\).*/\1/
    x
    :seek
    n
    / ( [^ ]* SI )/ !b seek
    G
    s/\(( [^ ]* SI )\)\(.*\)\n\(.*\)/\1 \3\2/
    :rest
    n
    b rest
  }
}
