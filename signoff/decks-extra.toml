# Main and extra rule decks, run once on each released layout
# The extra rules run for over an hour on this die, so every time-out is doubled.
patience = 2

[decks]
extra_rules = true
