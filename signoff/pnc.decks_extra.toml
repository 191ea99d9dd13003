# The kit's extra rules, run alone on their own output folder. Each tool may take eight times
# its usual time.
patience = 8

[decks]
extra_rules = true
