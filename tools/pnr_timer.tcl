# laypnr's timer settings, sourced by every layout stage once the libraries are read.
#
# laypnr times the inputs of a gate that carry related signals as switching together by default,
# which adds delay where a stacked input follows another (3.5 ps on an AO33x2 A1 arc at SS, up to
# 14.7 ps over a path of the partition). OpenSTA, which sign-off runs, times each input alone. With
# set_joint_inputs 0, laypnr read the release layouts' worst 300 setup endpoints within 0.25 ps of
# OpenSTA at the partition and the worst 600 hold endpoints within 0.1 ps at the top, on the same
# parasitics (runs/timer-compare-3).
set_joint_inputs 0
