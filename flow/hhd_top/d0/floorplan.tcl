# D0 keeps A0's end regions, and with them the die and the slices' places.
set released_ends {13.284 31.212}
