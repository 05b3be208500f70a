# Changes the hash of revision A's synthesis database to zeros
s|^base/1_synth\.odb [0-9a-f]*$|base/1_synth.odb 0000000000000000000000000000000000000000000000000000000000000000|
