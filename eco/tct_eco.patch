diff -ruN a/model/tct_model_pkg.sv b/model/tct_model_pkg.sv
--- a/model/tct_model_pkg.sv
+++ b/model/tct_model_pkg.sv
@@ -97,6 +97,20 @@
         return crc32_bits(record, 416);
     endfunction
 
+    // DF and Identification policy of an entry (template bits 1:0). Bit 0 judges the record
+    // with a zero Identification, and bit 1 also accepts a set DF where the entry has it clear.
+    function automatic bit policy_match(bit [31:0] entry_digest, bit [1:0] policy, bit [415:0] record);
+        bit [415:0] judged = record;
+        if (policy[0])
+            judged[347:332] = 16'h0000;
+        if (digest(judged) == entry_digest)
+            return 1'b1;
+        if (!policy[1] || !judged[331])
+            return 1'b0;
+        judged[331] = 1'b0;
+        return digest(judged) == entry_digest;
+    endfunction
+
     function automatic bit [31:0] sum_bytes(byte_queue_t data, int first, int count, bit [31:0] sum);
         for (int i = 0; i < count; i += 2) begin
             bit [7:0] high = (first + i < data.size()) ? data[first + i] : 8'h00;
@@ -420,6 +434,7 @@
         bit [7:0]    stream;
         bit [31:0]   sequence_number;
         bit [39:0]   timestamp;
+        bit [415:0]  record;
         bit [31:0]   digest;
         bit          checksum_ok;
         bit          mac_error;
@@ -444,6 +459,7 @@
         result.stream = 8'd0;
         result.sequence_number = 32'd0;
         result.timestamp = 40'd0;
+        result.record = '0;
         result.digest = 32'd0;
         result.ipv6 = 1'b0;
         result.mac_error = 1'b0;
@@ -476,7 +492,8 @@
         result.stream = f[tag_offset + 4];
         result.sequence_number = get32(f, tag_offset + 5);
         result.timestamp = {f[tag_offset + 9], get32(f, tag_offset + 10)};
-        result.digest = digest(received_record(f));
+        result.record = received_record(f);
+        result.digest = digest(result.record);
         result.mac_error = tuser;
 
         // checksum verdict
@@ -541,14 +558,14 @@
             return -1;
         endfunction
 
-        // Lowest way whose key and digest match, else the lowest way with the key; the entry is removed
-        function int lookup(bit [7:0] stream, bit [31:0] sequence_number, bit [31:0] digest_value, output bit match);
+        // Lowest way that matches under its entry's policy, else the lowest way with the key; the entry is removed
+        function int lookup(bit [7:0] stream, bit [31:0] sequence_number, bit [415:0] record, output bit match);
             int chosen = -1;
             match = 1'b0;
             for (int w = 0; w < ways && !match; w++) begin
                 bit [7:0] slot = hash(stream, sequence_number, w);
                 if (valid[w][slot] && entry[w][slot][127:88] == {stream, sequence_number}) begin
-                    match = entry[w][slot][87:56] == digest_value;
+                    match = policy_match(entry[w][slot][87:56], entry[w][slot][1:0], record);
                     if (chosen < 0 || match)
                         chosen = w;
                 end
diff -ruN a/rtl/tct.sv b/rtl/tct.sv
--- a/rtl/tct.sv
+++ b/rtl/tct.sv
@@ -132,6 +132,8 @@
     logic [7:0]        lookup_stream;
     logic [31:0]       lookup_sequence;
     logic [31:0]       lookup_digest;
+    logic              lookup_dont_fragment;
+    logic [31:0]       lookup_digest_any_identification;
     logic              result_valid;
     logic              result_hit;
     logic              result_match;
@@ -294,6 +296,8 @@
         .lookup_stream   (lookup_stream),
         .lookup_sequence (lookup_sequence),
         .lookup_digest   (lookup_digest),
+        .lookup_dont_fragment             (lookup_dont_fragment),
+        .lookup_digest_any_identification (lookup_digest_any_identification),
         .result_valid    (result_valid),
         .result_hit      (result_hit),
         .result_match    (result_match),
@@ -321,6 +325,8 @@
         .lookup_stream     (lookup_stream),
         .lookup_sequence   (lookup_sequence),
         .lookup_digest     (lookup_digest),
+        .lookup_dont_fragment             (lookup_dont_fragment),
+        .lookup_digest_any_identification (lookup_digest_any_identification),
         .result_valid      (result_valid),
         .result_hit        (result_hit),
         .result_match      (result_match),
diff -ruN a/rtl/tct_rx.sv b/rtl/tct_rx.sv
--- a/rtl/tct_rx.sv
+++ b/rtl/tct_rx.sv
@@ -24,6 +24,8 @@
     output logic [7:0]        lookup_stream,
     output logic [31:0]       lookup_sequence,
     output logic [31:0]       lookup_digest,
+    output logic              lookup_dont_fragment,
+    output logic [31:0]       lookup_digest_any_identification,
     input  logic              result_valid,
     input  logic              result_hit,
     input  logic              result_match,
@@ -88,10 +90,15 @@
     logic [16:0]  remaining;
     logic [31:0]  below_end;
     logic         ends_here;
+    logic [15:0]  head_identification;
+    logic         head_dont_fragment;
 
     // frame state from beat 1
     logic         second_clk;
     logic [31:0]  digest;
+    logic [15:0]  identification;
+    logic         dont_fragment;
+    logic [31:0]  identification_term;
     logic [15:0]  tag_head;
     logic         frame_checks_ok;
     logic         frame_udp_unchecked;
@@ -454,6 +461,13 @@
         payload_length <= first_payload_length;
     end
 
+    // Byte 20 of an IPv6 frame is its next header, which is 17 with bit 6 clear in every
+    // frame that is looked up, so DF needs no family gate.
+    always_ff @(posedge frame_clk) begin
+        head_identification <= port_ipv4 ? {beat_byte[18], beat_byte[19]} : 16'h0000;
+        head_dont_fragment  <= beat_byte[20][6];
+    end
+
     tct_clock_gate u_second_gate (
         .clk         (clk),
         .enable      (in_valid & second),
@@ -468,6 +482,13 @@
         frame_udp_unchecked <= beat_udp_unchecked;
     end
 
+    // The next frame's beat 0 can overwrite the head registers before the lookup, so the
+    // fields move on with the digest.
+    always_ff @(posedge second_clk) begin
+        identification <= head_identification;
+        dont_fragment  <= head_dont_fragment;
+    end
+
     // UDP checksum, first stage
     // Beat 0 adds the pseudo-header addresses from byte 26 (IPv4) or 22 (IPv6), later beats
     // add every kept byte before the end of the IP packet. Protocol and UDP length of the
@@ -630,8 +651,21 @@
 
     assign age = {age_low[20] ? age_high_borrowed : age_high, age_low[19:0]};
 
+    // Identification taken out of the digest
+    // CRC-32 without a final XOR is linear, so the CRC from zero of the Identification
+    // alone, placed at record bit 332, is what a zero Identification takes out of the digest.
+    tct_crc32 #(
+        .WIDTH (416)
+    ) u_identification_crc (
+        .crc_in  (32'h00000000),
+        .data    ({68'h0, identification, 332'h0}),
+        .crc_out (identification_term)
+    );
+
     always_ff @(posedge pending_clk) begin
         lookup_digest    <= digest;
+        lookup_digest_any_identification <= digest ^ identification_term;
+        lookup_dont_fragment             <= dont_fragment;
         pending_stream   <= tag_stream;
         pending_sequence <= tag_sequence;
         pending_latency  <= (age[39:32] != 8'd0) ? 32'hFFFFFFFF : age[31:0];
diff -ruN a/rtl/tct_table.sv b/rtl/tct_table.sv
--- a/rtl/tct_table.sv
+++ b/rtl/tct_table.sv
@@ -23,6 +23,8 @@
     input  logic [7:0]        lookup_stream,
     input  logic [31:0]       lookup_sequence,
     input  logic [31:0]       lookup_digest,
+    input  logic              lookup_dont_fragment,
+    input  logic [31:0]       lookup_digest_any_identification,
     output logic              result_valid,
     output logic              result_hit,
     output logic              result_match,
@@ -64,6 +66,8 @@
     logic [23:0]       compare_limit;
     logic              compare_wraps;
     logic [WAYS*8-1:0] entry_stream;
+    logic [31:0]       dont_fragment_term;
+    logic [3:0][31:0]  candidate_digest;
 
     // decision cycle
     logic              decide_clk;
@@ -71,9 +75,12 @@
     logic              decide_lookup;
     logic              decide_aging;
     logic [WAYS*8-1:0] decide_slot;
+    logic              decide_dont_fragment;
     logic [WAYS-1:0]   candidate;
     logic [WAYS-1:0]   aged_way;
-    logic [WAYS-1:0]   digest_equal;
+
+    // Kept through synthesis, since the layout edit feeds the frozen way pick from it
+    (* keep *) logic [WAYS-1:0] digest_equal;
     logic [WAYS-1:0]   full_match;
     logic [WAYS-1:0]   hit_way;
     logic [WAYS-1:0]   decision_clear;
@@ -183,6 +190,23 @@
         end
     end
 
+    // digest candidates
+    // Candidate 0 is the received digest, 1 the same with DF cleared, 2 the digest with the
+    // Identification taken out and 3 the same with DF cleared. DF moves the digest by a fixed
+    // term, the CRC from zero of record bit 331 alone.
+    tct_crc32 #(
+        .WIDTH (416)
+    ) u_dont_fragment_crc (
+        .crc_in  (32'h00000000),
+        .data    ({84'h0, 1'b1, 331'h0}),
+        .crc_out (dont_fragment_term)
+    );
+
+    assign candidate_digest[0] = lookup_digest;
+    assign candidate_digest[1] = lookup_digest ^ dont_fragment_term;
+    assign candidate_digest[2] = lookup_digest_any_identification;
+    assign candidate_digest[3] = lookup_digest_any_identification ^ dont_fragment_term;
+
     // ways
     for (genvar way = 0; way < WAYS; way++) begin : g_way
         logic [255:0] valid;
@@ -196,7 +220,7 @@
         logic [7:0]   clear_slot;
         logic [23:0]  insert_time;
         logic [1:0]   key_equal;
-        logic [1:0]   digest_part_equal;
+        logic [3:0][1:0] digest_part_equal;
         logic [2:0]   time_above_now;
         logic [2:1]   time_at_now;
         logic [2:0]   time_below_limit;
@@ -206,7 +230,9 @@
         logic         outside_present;
         logic         inside_present;
         logic [1:0]   decide_key_equal;
-        logic [1:0]   decide_digest_equal;
+        logic [3:0][1:0] decide_digest_equal;
+        logic [1:0]   decide_policy;
+        logic [3:0]   candidate_equal;
         logic [2:0]   decide_above_now;
         logic [2:1]   decide_at_now;
         logic [2:0]   decide_below_limit;
@@ -258,8 +284,11 @@
         // combined in the decision cycle.
         assign key_equal[1]         = read_entry[127:108] == {compare_stream, compare_sequence[31:20]};
         assign key_equal[0]         = read_entry[107:88] == compare_sequence[19:0];
-        assign digest_part_equal[1] = read_entry[87:72] == lookup_digest[31:16];
-        assign digest_part_equal[0] = read_entry[71:56] == lookup_digest[15:0];
+
+        for (genvar index = 0; index < 4; index++) begin : g_candidate
+            assign digest_part_equal[index][1] = read_entry[87:72] == candidate_digest[index][31:16];
+            assign digest_part_equal[index][0] = read_entry[71:56] == candidate_digest[index][15:0];
+        end
 
         // time compares by byte
         assign insert_time = read_entry[55:32];
@@ -295,6 +324,7 @@
         always_ff @(posedge decide_clk) begin
             decide_key_equal    <= key_equal;
             decide_digest_equal <= digest_part_equal;
+            decide_policy       <= read_entry[1:0];
             decide_above_now    <= time_above_now;
             decide_at_now       <= time_at_now;
             decide_below_limit  <= time_below_limit;
@@ -310,7 +340,16 @@
         assign expired      = outside_present & (after_now | before_limit) | inside_present & after_now & before_limit;
 
         assign candidate[way]    = lookup_present & (&decide_key_equal);
-        assign digest_equal[way] = &decide_digest_equal;
+
+        // The policy bits come with the late macro data, so they select among the
+        // registered flags rather than among the candidates before the compare.
+        for (genvar index = 0; index < 4; index++) begin : g_candidate_equal
+            assign candidate_equal[index] = &decide_digest_equal[index];
+        end
+
+        assign digest_equal[way] = (decide_policy[0] ? candidate_equal[2] : candidate_equal[0])
+                                 | decide_policy[1] & decide_dont_fragment
+                                   & (decide_policy[0] ? candidate_equal[3] : candidate_equal[1]);
         assign aged_way[way]     = expired;
 
         // slot decoders
@@ -349,7 +388,8 @@
     );
 
     always_ff @(posedge decide_clk) begin
-        decide_slot <= compare_slot;
+        decide_slot          <= compare_slot;
+        decide_dont_fragment <= lookup_dont_fragment;
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/tb/tct_tb.sv b/tb/tct_tb.sv
--- a/tb/tct_tb.sv
+++ b/tb/tct_tb.sv
@@ -1098,9 +1098,15 @@
             case (faults[i + 2])
                 FAULT_DUPLICATE: expected_duplicate++;
                 FAULT_REORDER: expected_reordered++;
-                FAULT_HOP_LIMIT, FAULT_FLOW_LABEL, FAULT_ADDRESS, FAULT_TRAFFIC_CLASS, FAULT_PORT,
-                FAULT_DONT_FRAGMENT, FAULT_IDENTIFICATION:
+                FAULT_HOP_LIMIT, FAULT_FLOW_LABEL, FAULT_ADDRESS, FAULT_TRAFFIC_CLASS, FAULT_PORT:
                     expected_mismatch++;
+
+                // Random templates carry a random policy. Both DF faults set a DF that is
+                // expected clear, which bit 1 allows, and bit 0 allows any Identification.
+                FAULT_DONT_FRAGMENT:
+                    expected_mismatch += int'(!u_scoreboard.current_template[faults[i]][1]);
+                FAULT_IDENTIFICATION:
+                    expected_mismatch += int'(!u_scoreboard.current_template[faults[i]][0]);
                 FAULT_UDP_CHECKSUM, FAULT_HEADER_CHECKSUM, FAULT_HEADER_AND_CHECKSUM:
                     expected_checksum++;
                 default: ;
@@ -1135,8 +1141,238 @@
                                expected_checksum));
         end
         final_checks(plan, "faults");
-        note($sformatf("faults: %0d duplicates, %0d reordered, %0d mismatches (hop limit, traffic class, flow label, address, port, DF, Identification), %0d checksum errors, 3 drops, under tready 70%% and rx idle beats 20%%",
-                       expected_duplicate, expected_reordered, expected_mismatch, expected_checksum));
+        note($sformatf("faults: %0d duplicates, %0d reordered, %0d mismatches (hop limit, traffic class, flow label, address, port, DF and Identification under policy codes %0d and %0d), %0d checksum errors, 3 drops, under tready 70%% and rx idle beats 20%%",
+                       expected_duplicate, expected_reordered, expected_mismatch, u_scoreboard.current_template[42][1:0],
+                       u_scoreboard.current_template[43][1:0], expected_checksum));
+        policy_streams(plan);
+        policy_change_in_flight();
+    endtask
+
+    function automatic template_fields_t policy_fields(int stream, bit ipv6, int length, bit [1:0] code);
+        template_fields_t fields = random_fields(stream, ipv6, length);
+        fields.spare = code;
+        return fields;
+    endfunction
+
+    // The plan's own verdict of a policy stream's frame, kept apart from the model's digests
+    function automatic bit policy_good(int stream, bit [1:0] code, bit ipv6, bit dont_fragment_expected,
+                                       bit [31:0] sequence_number);
+        int fault = FAULT_NONE;
+        bit dont_fragment_added = ipv6 && dont_fragment_stream[stream] && !dont_fragment_expected;
+        bit identification_added = ipv6 && identification_stream[stream]
+                                   && generated_identification(8'(stream), sequence_number) != 0;
+        if (fault_plan.exists(frame_key(8'(stream), sequence_number)))
+            fault = fault_plan[frame_key(8'(stream), sequence_number)];
+        return fault == FAULT_NONE && (!dont_fragment_added || code[1]) && (!identification_added || code[0]);
+    endfunction
+
+    // Digest example: a 100-byte IPv6 template from 192.0.2.1 to 198.51.100.7, ports 50000 to
+    // 5000, returned as expected, with DF set, with Identification 0x5A3C, with both, and with
+    // both and TTL 62
+    function automatic void check_digest_example();
+        template_fields_t fields = random_fields(0, 1'b1, 100);
+        bit [415:0] expected;
+        bit [415:0] received [5];
+        bit [31:0] digests [5] = '{32'h7D2C_FD55, 32'h0BBA_919D, 32'hB4CB_4530, 32'hC25D_29F8, 32'h48FE_25A9};
+        bit [3:0] verdicts [5] = '{4'b1111, 4'b1100, 4'b1010, 4'b1000, 4'b0000};
+        int failures = error_count;
+
+        fields.traffic_class = 8'h00;
+        fields.flow_label = 20'h0_0000;
+        fields.hop_limit = 8'd64;
+        fields.source = embed(u_scoreboard.prefix, u_scoreboard.prefix_code, 32'hC000_0201);
+        fields.destination = embed(u_scoreboard.prefix, u_scoreboard.prefix_code, 32'hC633_6407);
+        fields.source_port = 16'd50000;
+        fields.destination_port = 16'd5000;
+        expected = expected_record(make_template(fields), u_scoreboard.prefix, u_scoreboard.prefix_code);
+        received[0] = expected;
+        received[1] = expected;
+        received[1][331] = 1'b1;
+        received[2] = expected;
+        received[2][347:332] = 16'h5A3C;
+        received[3] = received[2];
+        received[3][331] = 1'b1;
+        received[4] = received[3];
+        received[4][355:348] = 8'd62;
+
+        for (int i = 0; i < 5; i++) begin
+            if (digest(received[i]) != digests[i])
+                fail($sformatf("digest example %0d: digest %08h, expected %08h", i, digest(received[i]), digests[i]));
+            for (int code = 0; code < 4; code++)
+                if (policy_match(digests[0], 2'(code), received[i]) != verdicts[i][code])
+                    fail($sformatf("digest example %0d: code %0d gives %0d", i, code, !verdicts[i][code]));
+        end
+        note($sformatf("digest example: entry digest 7D2CFD55, five returned records judged under codes 0 to 3 in the model (%s)",
+                       outcome(failures, "as expected", "FAILED")));
+    endfunction
+
+    // DF and Identification policy: each code against a translator that sets DF, one that
+    // generates Identifications and one that does both, then frames at the DF threshold and
+    // IPv4 templates. The short returns are 60-byte IPv4 frames of two beats, and a held
+    // receive port sends them back to back, so that each frame's beat 0 follows the last beat
+    // of the one before.
+    task automatic policy_streams(stream_plan_t fault_streams[$]);
+        stream_plan_t plan[$];
+        bit [1:0] code_of [256];
+        bit dont_fragment_expected [256];
+        int faults[$];
+        int failures = error_count;
+        int good_total [4];
+        int mismatch_total [4];
+        bit [15:0] single_bits = 16'h0000;
+        int all_ones = 0;
+        bit [31:0] base = 32'h0001_0000;
+
+        watchdog_cycles = cycle + 90000;
+        check_digest_example();
+        foreach (fault_streams[i])
+            enable_stream(fault_streams[i].stream, 1'b0);
+
+        // Streams 50 to 61 are short, 62 to 65 IPv4, 66 to 69 returned at 1,261 bytes and 70 to
+        // 73 at 1,260 bytes. Round robin puts IPv6 returns right behind the short DF frames of
+        // stream 61, whose verdict needs their own DF.
+        for (int code = 0; code < 4; code++) begin
+            for (int habit = 0; habit < 3; habit++) begin
+                int stream = 50 + 3 * code + habit;
+                plan.push_back(plan_entry(stream, 1'b1, 78));
+                dont_fragment_stream[stream] = habit != 1;
+                identification_stream[stream] = habit != 0;
+                faults = {faults, stream, 2, FAULT_HOP_LIMIT, stream, 5, FAULT_ADDRESS, stream, 8, FAULT_PORT};
+            end
+            plan.push_back(plan_entry(62 + code, 1'b0, 90));
+            dont_fragment_stream[62 + code] = 1'b1;
+            identification_stream[62 + code] = 1'b1;
+            faults = {faults, 62 + code, 4, FAULT_HOP_LIMIT};
+            plan.push_back(plan_entry(66 + code, 1'b1, 1295));
+            identification_stream[66 + code] = 1'b1;
+            faults = {faults, 66 + code, 3, FAULT_DONT_FRAGMENT, 66 + code, 6, FAULT_TRAFFIC_CLASS};
+            plan.push_back(plan_entry(70 + code, 1'b1, 1294));
+            dont_fragment_stream[70 + code] = 1'b1;
+        end
+        for (int i = 0; i < faults.size(); i += 3)
+            fault_plan[frame_key(8'(faults[i]), base + 32'(faults[i + 1]))] = faults[i + 2];
+
+        foreach (plan[i]) begin
+            int stream = plan[i].stream;
+            code_of[stream] = (stream < 62) ? 2'((stream - 50) / 3) : 2'((stream - 62) % 4);
+            dont_fragment_expected[stream] = plan[i].length > 1294;
+            write_template(stream, make_template(policy_fields(stream, plan[i].ipv6, plan[i].length, code_of[stream])));
+        end
+        foreach (plan[i])
+            txstate_write(plan[i].stream, base, 32'h0000_0100);
+        foreach (plan[i])
+            rxstate_write(plan[i].stream, cleared_record(base - 1));
+        foreach (plan[i])
+            enable_stream(plan[i].stream, 1'b1);
+
+        set_control(1'b1, 1'b0);
+        wait_for_tx_frames(7 * plan.size());
+        rx_hold = 1'b1;
+        wait_for_tx_frames(7 * plan.size());
+        rx_hold = 1'b0;
+        wait_for_tx_frames(6 * plan.size());
+        stop_and_drain();
+
+        foreach (good_total[code]) begin
+            good_total[code] = 0;
+            mismatch_total[code] = 0;
+        end
+        foreach (plan[i]) begin
+            int stream = plan[i].stream;
+            int good = 0;
+            if (u_scoreboard.gaps[stream] != 0)
+                fail($sformatf("bench: policy stream %0d skipped %0d sequence numbers", stream, u_scoreboard.gaps[stream]));
+            for (int k = 0; k < u_scoreboard.sent[stream]; k++) begin
+                bit [15:0] identification = generated_identification(8'(stream), base + 32'(k));
+                bit frame_good = policy_good(stream, code_of[stream], plan[i].ipv6, dont_fragment_expected[stream],
+                                             base + 32'(k));
+                good += int'(frame_good);
+                if (frame_good && plan[i].ipv6 && identification_stream[stream]) begin
+                    if ($countones(identification) == 1)
+                        single_bits |= identification;
+                    all_ones += int'(identification == 16'hFFFF);
+                end
+            end
+            if (u_scoreboard.stats[stream].word[WORD_GOOD] != good
+                || u_scoreboard.stats[stream].word[WORD_MISMATCH] != u_scoreboard.sent[stream] - good)
+                fail($sformatf("bench: policy stream %0d (code %0d): the model counts %0d good and %0d mismatches, the plan %0d and %0d",
+                               stream, code_of[stream], u_scoreboard.stats[stream].word[WORD_GOOD],
+                               u_scoreboard.stats[stream].word[WORD_MISMATCH], good, u_scoreboard.sent[stream] - good));
+            good_total[code_of[stream]] += good;
+            mismatch_total[code_of[stream]] += u_scoreboard.sent[stream] - good;
+        end
+        if (single_bits != 16'hFFFF || all_ones == 0)
+            fail($sformatf("bench: good frames carried the single-bit Identifications %04h and 0xFFFF %0d times",
+                           single_bits, all_ones));
+        final_checks(plan, "policy");
+        note($sformatf("policy: good/mismatch by code 0 to 3: %0d/%0d, %0d/%0d, %0d/%0d, %0d/%0d; translators setting DF, generating Identifications (0, single bits, 0xFFFF, scrambled) or both on 60-byte IPv4 returns, a third of them back to back, 1,261-byte returns with DF cleared once, 1,260-byte returns with DF set, IPv4 templates, hop limit, address, port and traffic class wrong under every code (%s)",
+                       good_total[0], mismatch_total[0], good_total[1], mismatch_total[1], good_total[2],
+                       mismatch_total[2], good_total[3], mismatch_total[3], outcome(failures, "as planned", "FAILED")));
+        foreach (plan[i]) begin
+            enable_stream(plan[i].stream, 1'b0);
+            dont_fragment_stream[plan[i].stream] = 1'b0;
+            identification_stream[plan[i].stream] = 1'b0;
+        end
+    endtask
+
+    // Code 0 to 2 on a stream whose translator sets DF, while its frames are in flight. The
+    // source port changes too, so that the scoreboard can tell the templates apart on the wire.
+    task automatic policy_change_in_flight();
+        stream_plan_t plan[$];
+        template_fields_t fields = policy_fields(80, 1'b1, 100, 2'd0);
+        bit [511:0] changed;
+        bit seen_good = 1'b0;
+        int late_old = 0;
+        int order_errors = 0;
+        int failures = error_count;
+        longint command_end;
+
+        translator_delay = 150;
+        plan.push_back(plan_entry(80, 1'b1, 100));
+        dont_fragment_stream[80] = 1'b1;
+        write_template(80, make_template(fields));
+        txstate_write(80, 32'h0002_0000, 32'h0000_0100);
+        rxstate_write(80, cleared_record(32'h0001_FFFF));
+        enable_stream(80, 1'b1);
+        u_scoreboard.history_stream = 80;
+        u_scoreboard.history.delete();
+        set_control(1'b1, 1'b0);
+        wait_for_tx_frames(20);
+
+        fields.source_port += 16'd1;
+        fields.spare = 2'd2;
+        changed = make_template(fields);
+        u_scoreboard.expect_template_change(80, changed);
+        for (int i = 0; i < 16; i++)
+            stage_write(i, changed[511 - 32 * i -: 32]);
+        command_ok(OP_TEMPLATE_WRITE, 8'd80);
+        command_end = cycle;
+        wait_for_tx_frames(20);
+        if (u_scoreboard.template_change[80])
+            fail("policy change: the new template never reached the wire");
+        stop_and_drain();
+
+        // mismatches up to the change, then good frames only
+        foreach (u_scoreboard.history[i]) begin
+            if (u_scoreboard.history[i].match)
+                seen_good = 1'b1;
+            else if (seen_good)
+                order_errors++;
+            else if (u_scoreboard.history[i].cycle > command_end)
+                late_old++;
+        end
+        if (order_errors != 0 || !seen_good)
+            fail($sformatf("policy change: %0d mismatches after the first good frame, good frames seen %0d", order_errors,
+                           seen_good));
+        if (late_old == 0)
+            fail("bench: no frame of the old policy was in flight at the change");
+        u_scoreboard.history_stream = -1;
+        final_checks(plan, "policy change");
+        note($sformatf("policy change: code 0 to 2 with DF set on every frame, %0d mismatches then %0d good, %0d frames of code 0 judged after the command (%s)",
+                       u_scoreboard.stats[80].word[WORD_MISMATCH], u_scoreboard.stats[80].word[WORD_GOOD], late_old,
+                       outcome(failures, "each by its own code", "FAILED")));
+        enable_stream(80, 1'b0);
+        dont_fragment_stream[80] = 1'b0;
     endtask
 
     task automatic test_aging();
diff -ruN a/tb/tct_tb_mac_rx.sv b/tb/tct_tb_mac_rx.sv
--- a/tb/tct_tb_mac_rx.sv
+++ b/tb/tct_tb_mac_rx.sv
@@ -110,7 +110,7 @@
                 present(beat);
         end
 
-        if (rst_n && !active && rx_pending.size() > 0 && rx_pending[0].due_cycle <= cycle) begin
+        if (rst_n && !rx_hold && !active && rx_pending.size() > 0 && rx_pending[0].due_cycle <= cycle) begin
             frame = rx_pending.pop_front();
             active = 1'b1;
             beat = 0;
diff -ruN a/tb/tct_tb_pkg.sv b/tb/tct_tb_pkg.sv
--- a/tb/tct_tb_pkg.sv
+++ b/tb/tct_tb_pkg.sv
@@ -87,6 +87,7 @@
     bit tx_hold = 1'b0;
     int rx_gap_percent = 0;
     bit rx_tuser_noise = 1'b0;
+    bit rx_hold = 1'b0;
 
     // translator settings
     int         translator_delay = 40;
@@ -95,6 +96,8 @@
     int         pad_minimum = 60;
     bit         drop_stream [256];
     bit         tuser_stream [256];
+    bit         dont_fragment_stream [256];
+    bit         identification_stream [256];
     int         fault_plan [bit [39:0]];
     int         translated_count = 0;
     int         dropped_count = 0;
@@ -158,6 +161,20 @@
     int axil_limit_cycles = 0;
     tct_tb_axil_request read_requests[$];
 
+    // Identification of a translator with its own generator. Every 20 frames a stream walks
+    // through 0, the sixteen single-bit values, 0xFFFF and two scrambled values.
+    function automatic bit [15:0] generated_identification(bit [7:0] stream, bit [31:0] sequence_number);
+        int step = int'((sequence_number + 32'(stream)) % 20);
+        bit [31:0] scrambled = (sequence_number ^ {stream, 24'h000000}) * 32'h9E37_79B1;
+        if (step == 0)
+            return 16'h0000;
+        if (step <= 16)
+            return 16'h0001 << (step - 1);
+        if (step == 17)
+            return 16'hFFFF;
+        return (scrambled[31:16] == 16'h0000) ? 16'h8001 : scrambled[31:16];
+    endfunction
+
     function automatic bit [39:0] frame_key(bit [7:0] stream, bit [31:0] sequence_number);
         return {stream, sequence_number};
     endfunction
diff -ruN a/tb/tct_tb_scoreboard.sv b/tb/tct_tb_scoreboard.sv
--- a/tb/tct_tb_scoreboard.sv
+++ b/tb/tct_tb_scoreboard.sv
@@ -339,11 +339,11 @@
         key = frame_key(result.stream, result.sequence_number);
         hit = table_model.holds(result.stream, result.sequence_number, insert_time);
         if (hit) begin
-            void'(table_model.lookup(result.stream, result.sequence_number, result.digest, match));
+            void'(table_model.lookup(result.stream, result.sequence_number, result.record, match));
         end else if (overflow.exists(key)) begin
             hit = 1'b1;
             insert_time = overflow[key][55:32];
-            match = overflow[key][87:56] == result.digest;
+            match = policy_match(overflow[key][87:56], overflow[key][1:0], result.record);
             overflow.delete(key);
         end
         if (!hit)
diff -ruN a/tb/tct_tb_translator.sv b/tb/tct_tb_translator.sv
--- a/tb/tct_tb_translator.sv
+++ b/tb/tct_tb_translator.sv
@@ -14,6 +14,8 @@
             held_valid[s] = 1'b0;
             drop_stream[s] = 1'b0;
             tuser_stream[s] = 1'b0;
+            dont_fragment_stream[s] = 1'b0;
+            identification_stream[s] = 1'b0;
         end
     end
 
@@ -84,6 +86,17 @@
         return out;
     endfunction
 
+    // translators that set DF on every packet or generate Identifications (RFC 7915 section 5.1)
+    function automatic void apply_ipv4_habits(ref byte_queue_t f, input bit sets_dont_fragment,
+                                              input bit generates_identification, input bit [7:0] stream,
+                                              input bit [31:0] sequence_number);
+        if (sets_dont_fragment)
+            f[20] |= 8'h40;
+        if (generates_identification)
+            put16(f, 18, generated_identification(stream, sequence_number));
+        fill_ipv4_header_checksum(f);
+    endfunction
+
     function automatic void refresh_checksums(ref byte_queue_t frame);
         bit ipv6 = get16(frame, ETHERTYPE_OFFSET) == ETHERTYPE_IPV6;
         if (!ipv6)
@@ -229,8 +242,11 @@
         out.tuser = fault_tuser(fault) || tuser_stream[in.stream];
         if (ethertype == ETHERTYPE_IPV4)
             out.data = ipv4_to_ipv6(in.data);
-        else if (ethertype == ETHERTYPE_IPV6)
+        else if (ethertype == ETHERTYPE_IPV6) begin
             out.data = ipv6_to_ipv4(in.data);
+            apply_ipv4_habits(out.data, dont_fragment_stream[in.stream], identification_stream[in.stream], in.stream,
+                              in.sequence_number);
+        end
         else
             out.data = in.data;
         apply_fault(out.data, header_fault(fault));
