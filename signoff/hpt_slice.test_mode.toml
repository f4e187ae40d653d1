# The slice has no clock gate or test multiplexer of its own, so test_mode reaches no cell. The port stays
# so that the slice's pins match the top's scan plan.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test logic that test_mode would select; the port keeps the slice's pins in line with the top's scan plan"
