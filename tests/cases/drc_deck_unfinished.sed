# Broken case for scripts/drc_decks.py: a deck log without its closing time, as a deck that did not end
/completed in [0-9.]* seconds/d
