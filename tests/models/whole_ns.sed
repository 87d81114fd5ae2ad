# Turns the counter RAM model back into its form before the collision check took
# $realtime: edge times as whole-unit $time, with no unit of its own. Used by the
# directed run of the model (make model-collision) as a known bad input.
/^  timeunit 1ns;$/d
/^  timeprecision 1ps;$/d
/^  \/\/ Edges are told apart by \$realtime/d
s/^  realtime   \(read\|write\)_time;$/  time       \1_time;/
s/\$realtime;$/$time;/
