# Effort of timing repair

# Let repair_timing rebuffer and rebuild logic on paths that miss by more than a few percent of the period.
# At the default effort it only resizes there, which left ECO 1's page lookup 94 ps short.
set_effort high
