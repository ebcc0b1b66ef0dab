[[coverage.exclude]]
module = "rrg_mbist"
text = ["if (mismatch_valid && (mismatch_q != 12'd0)) begin"]
reason = "a mismatch needs a faulty macro: March C- reads back exactly what it wrote, and functional traffic cannot reach the macros while mbist_en is high"

[[coverage.exclude]]
module = "rrg_thresh_fit"
text = ["if (curvature == 12'd0) begin", "end else if (finish_flat) begin"]
reason = "the fit reaches SLOPE only with the least weight inside the page, and m is the first least weight, so w(m-1) - w(m) >= 1 and w(m+1) - w(m) >= 0; their sum is 1 to 2,048 and never wraps in 12 bits"

[[coverage.exclude]]
module = "rrg_thresh_fit"
text = ["read_count <= (reads[channel] == 3'd0) ? 3'd1 : reads[channel];"]
reason = "the fit takes its read count from the page sequencer, which has already turned a count of 0 into 1"
