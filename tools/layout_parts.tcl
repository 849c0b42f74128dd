# Router repair parts

# Take the router's own cures of nets that neighbours may disturb out of every repair.
# Outside its sign-off aim these cures buffer nets into and over hardened blocks and resets, about 7,700 buffers
# in the top, against crosstalk that no limit asks for. The nets that need protection get routing rules instead.
set_signoff_parts -noise_cures 0

# Pad only the ends that miss the flow's hold margin
# The repair otherwise pads every end that meets it narrowly, by its own allowance for coupling and variation.
# The margin that the plan derives already holds those, so the padding would only add hold buffers.
set ::hold_repair_options {-hold_missed_only}
