# Markers of the strict antenna deck that may stand. An entry names the deck,
# level and rule, a net or a box in um, the highest ratio it allows and the
# reason. The sign-off command's notes on IHP (closing, section ihp-sg13g2)
# let a ratio of up to 220 stand against the limit of 200 under this deck.
# The kit's DRC rules allow no waiver, so no entry covers the extra rules.
