# EIGHT CHAINS
# Each chain takes one band of the slice and ends on a lockup latch beside its
# scan output, so the next slice's first flop keeps hold against the channel.
set chain 0
foreach band [bands $scan_flops 8] {
  set length [stitch_chain "scan_$chain" $band [port_net "scan_in\[$chain\]"] \
    [$block findBTerm "scan_out\[$chain\]"] latch 6.0]
  puts "chain $chain: $length flops"
  incr chain
}
