# The counter RAM model with its collision check taken out: a same-edge read gives the
# old word, never X. A second bad input for the directed run of the model.
s/? 64'bx : read_word;/? read_word : read_word;/
