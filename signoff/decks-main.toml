# Main rule decks only, as for a release of a block over 10,000 cells
[decks]
extra_rules = false
