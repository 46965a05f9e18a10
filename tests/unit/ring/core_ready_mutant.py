import sys

text = open(sys.argv[1]).read()
edits = [
    ("module ring_node (", "module ring_node_mutant ("),
    ("  sync_bit u_core_ready_sync (", "  sync_bit_q_free u_core_ready_sync ("),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"mutant edit does not apply: {old!r}")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
