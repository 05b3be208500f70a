# Lets the ingresses take one descriptor more than they have room for
s/assign queue_room = queue_used < (SLOT_WIDTH + 1)'(DESCRIPTORS + HEAD_DEPTH);/assign queue_room = queue_used < (SLOT_WIDTH + 1)'(DESCRIPTORS + HEAD_DEPTH + 1);/
