[[coverage.exclude]]
module = "rrg_mbist"
text = ["if (mismatch_valid && (mismatch_q != 12'd0)) begin"]
reason = "a mismatch needs a faulty macro: March C- reads back exactly what it wrote, and functional traffic cannot reach the macros while mbist_en is high"
