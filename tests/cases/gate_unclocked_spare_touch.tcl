# A spare flop that repairs may change, which is no spare

source tests/cases/spare_flop.tcl
$spare setDoNotTouch 0
puts "Case: [$spare getName] is not held from repair"
