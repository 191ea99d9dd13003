# The kit's extra rules run on one core each and had not ended after three hours on the 1.0 layout.
# A release run of a block this size leaves them out as well.
[decks]
extra_rules = false
