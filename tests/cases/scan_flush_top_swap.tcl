# Swap the top's nets on two ingress scan outputs

set ingress [$block findInst u_ingress]
set first [$ingress findITerm "scan_out\[0\]"]
set second [$ingress findITerm "scan_out\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Flush: edit swapped the nets of u_ingress scan_out\[0\] and scan_out\[1\]"
