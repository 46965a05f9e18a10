import sys
text = open(sys.argv[1]).read()
edits = [
    ("module fft512 (", "module fft512_mutant ("),
    ("  logic chained;\n", "  logic chained;\n  logic chained_q;\n  assign chained = ~chained_q;\n"),
    ("      chained <= 1'b0;\n", "      chained_q <= 1'b0;\n"),
    ("      chained <= (since_first == 10'd512);\n    end else if (since_first != '1) begin\n      since_first <= since_first + 1'b1;\n    end\n",
     "      chained_q <= (since_first == 10'd512);\n    end else begin\n      chained_q <= chained;\n      if (since_first != '1)\n        since_first <= since_first + 1'b1;\n    end\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"mutant edit does not apply: {old!r}")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
