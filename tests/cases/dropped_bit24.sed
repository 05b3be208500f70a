# Broken RTL: bit 24 of eb0 DROPPED's adder stuck at 0, in g_stream[0].g_kind[1] alone.
s/count <= count + 32'(step\[kind\]);/count <= (count + 32'(step[kind])) \& ~(32'(stream == 0 \&\& kind == 1) << 24);/
