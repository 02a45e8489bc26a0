# expect: chain 0 ends on scan_out\[1\]
/^NETS /,/^END NETS/ {
  s/( PIN scan_out\[0\] )/( PIN scan_out[swap] )/
  s/( PIN scan_out\[1\] )/( PIN scan_out[0] )/
  s/( PIN scan_out\[swap\] )/( PIN scan_out[1] )/
}
