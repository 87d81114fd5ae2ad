# D0 keeps A0's outline, so the top, its pins and its macros stay in place.
set released_outline {144.612 149.310}
