# Design rules of the full deck
# The kit's main and extra rules, as run once on each revision's final GDS.
[decks]
extra_rules = true
