# Design rules of the release deck
# Above 10,000 cells the release leaves out the kit's extra rules, and the
# everyday sign-off runs use the same set. -D deck=full runs them as well.
[decks]
extra_rules = false
