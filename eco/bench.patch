diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 00:02:55.519560185 +0000
+++ b/tb/README.rst	2026-12-23 01:06:55.927747578 +0000
@@ -77,25 +77,29 @@
 ================  ==================  ======  ================================================================
 Run               Cases               us      Covers
 ================  ==================  ======  ================================================================
-``workload``      workload            40      all streams busy; prints ``FIGURE lane_occupancy_pct``, the
-                                              lowest stream's share of cycles with a transfer between its
-                                              first and last; power activity
-``isolated``      isolated            49      one candidate at a time; prints ``FIGURE rate_latency_cycles``,
-                                              the largest count from the last level's transfer to the rate's,
-                                              and fails any candidate over 18
+``workload``      workload,           44      all streams busy, then again with most blocks ending in zeros;
+                  trim_workload               prints ``FIGURE lane_occupancy_pct``, the lowest stream's share
+                                              of cycles with a transfer between its first and last, the lower
+                                              of the two cases; power activity
+``isolated``      isolated,           62      one candidate at a time, then candidates ending in zeros; prints
+                  trim_isolated               ``FIGURE rate_latency_cycles``, the largest count from the last
+                                              level's transfer to the rate's in both cases, and fails any
+                                              candidate over 18
 ``backpressure``  backpressure,       45      ``rate_ready`` random, high and low for 60 to 400 cycles; the
                   turns                       slices' turns at egress
-``neighbours``    neighbours          41      every scan and block edge, neighbours one and two cycles back
-``source_gaps``   neighbours          43      senders drop valid at random and pause for up to 80 cycles
-                                              inside blocks, with random ``rate_ready``
+``neighbours``    neighbours,         67      every scan and block edge, neighbours one and two cycles back,
+                  trim_neighbours,            also for the first zero after a block's last nonzero level;
+                  trim_blocks                 blocks charged up to every band edge, zeros only, a zero first
+``source_gaps``   neighbours,         70      senders drop valid at random and pause for up to 80 cycles
+                  trim_blocks                 inside blocks, with random ``rate_ready``
 ``maxlevels``     maxlevels,          58      largest levels and categories, then a saturated candidate; the
                   saturate                    streams stop between candidates and restart as an expansion's
                                               hold rises, so their first words wait in the lanes
 ``expansion``     frame_a, eob_one,   85      table writes under traffic leave the lanes alone, expansion
-                  frame_b                     between candidates, refusal in mid-traffic and while every lane
-                                              turns over short blocks, refusal within 25 ``pclk`` wait states
-                                              when a sender stops inside a block, and 39 expansions racing
-                                              the first word of the next candidate
+                  trim_short,                 between candidates, refusal in mid-traffic and while every lane
+                  frame_b                     turns over short blocks, also ending in zeros, refusal within 25
+                                              ``pclk`` wait states when a sender stops inside a block, and 39
+                                              expansions racing the first word of the next candidate
 ``core_reset``    frame_a             41      power-up from random values; ``rst_n`` in mid-traffic and during
                                               an expansion, commands during it and 0 to 3 ``pclk`` cycles
                                               into it, command and stream word in the first cycle after it,
@@ -105,8 +109,8 @@
                                               it waits and completes
 ``apb_errors``    smoke               36      unmapped addresses, STATUS write, opcodes 0, 6 and 7, read-back
                                               of STAGE and CMD, ignored address bits, STATUS bits
-``eob_one``       eob_one             34      blocks of eob 0 and 1 on every lane, no stream refused a word
-                                              once in service
+``eob_one``       eob_one,            36      blocks of eob 0 and 1, then of one to four words mostly ending in
+                  trim_short                  zeros, on every lane, no stream refused a word once in service
 ``fields``        fields, holds       97      scan 3, context 3, ignored bits set, zero last level, tag reuse;
                                               then 400 EXPANDs aimed so that every stream's next two words,
                                               from a block's start, wait in the lanes' queues and level
@@ -216,36 +220,44 @@
 Every run applies ``clk`` at its period and ``rst_n`` at its stated level.
 Simulated times are those of the current RTL.
 
-===============  ===================  ====  ==================================================================
-Run              Cases                us    Covers
-===============  ===================  ====  ==================================================================
-``workload``     slice_workload       4.8   every lane busy with natural traffic, no refusal; prints
-                                            ``FIGURE lane_occupancy_pct``; power activity
-``holds``        slice_holds          14.5  three holds while every stream keeps sending until every lane has
-                                            refused for 16 cycles, then release and drain, the lanes empty
-                                            before the second and third
-``catches``      slice_catches        6.1   40 holds on empty lanes, each catching 1 to 9 words of every
-                                            stream with the stream going on at once at the release; then 4
-                                            holds with one stream stopped inside a block
-``idle``         slice_catches        5.6   ``idle`` after the hold on empty lanes, steady while nothing moves,
-                                            low once one word is caught, after streams close their blocks
-                                            under the hold, holds of one cycle, a stream stopped inside a block
-``scans``        slice_scans          4.1   every scan and position-0 context, 3 included, ignored bits set,
-                                            eob 1 to 5, zero last levels, 40 blocks of eob 0 and 1 back to
-                                            back on every lane
-``maxlevels``    slice_maxlevels,     5.2   category boundaries, levels of 16,450 and above and -32,768, then
-                 slice_dear                 every cost at 511 with all four lanes written at once, for the
-                                            largest block rates (1,458,176 on the 32x32 lane)
-``tables``       slice_frame_a,       6.6   256 writes with ``tbl_we`` low change nothing, a change of frame
-                 slice_frame_b,             writes only the words that differ, writes to lanes 0 and 2 alone
-                 slice_mixed                leave lanes 1 and 3 as they were, then back to frame 0
-``source_gaps``  slice_scans          6.5   senders drop valid in 30% of cycles and pause for 5 to 60
-``core_reset``   slice_frame_a        7.6   ``rst_n`` for 1 to 3 cycles in mid-traffic, twice with words
-                                            caught under a hold, the tables written again and the streams
-                                            played from their first words
-``hold_pulses``  slice_workload       6.1   holds of 1 to 12 cycles at random while every stream runs with
-                                            gaps in 10% of cycles
-===============  ===================  ====  ==================================================================
+=================  ======================  ====  ============================================================
+Run                Cases                   us    Covers
+=================  ======================  ====  ============================================================
+``workload``       slice_workload,         7.9   every lane busy with natural traffic, then again with most
+                   slice_trim_workload           blocks ending in zeros, no refusal; prints the lower of the
+                                                 two as ``FIGURE lane_occupancy_pct``; power activity
+``holds``          slice_holds             14.5  three holds while every stream keeps sending until every lane
+                                                 has refused for 16 cycles, then release and drain, the lanes
+                                                 empty before the second and third
+``catches``        slice_catches,          7.7   40 holds on empty lanes, each catching 1 to 9 words of every
+                   slice_trim_short              stream with the stream going on at once at the release; then
+                                                 4 holds with one stream stopped inside a block; then 16 more
+                                                 catches in short blocks that end in zeros
+``idle``           slice_catches           5.6   ``idle`` after the hold on empty lanes, steady while nothing
+                                                 moves, low once one word is caught, after streams close their
+                                                 blocks under the hold, holds of one cycle, a stream stopped
+                                                 inside a block
+``scans``          slice_scans,            20.3  every scan and position-0 context, 3 included, ignored bits
+                   slice_trim_blocks,            set, eob 1 to 5, zero last levels, 40 blocks of eob 0 and 1
+                   slice_trim_neighbours,        back to back on every lane; then blocks ending in zeros,
+                   slice_trim_short              charged up to every band edge and to a place whose neighbours
+                                                 were coded one and two cycles before, zeros only, a zero
+                                                 first, and 250 blocks of one to four words on every lane
+``maxlevels``      slice_maxlevels,        5.2   category boundaries, levels of 16,450 and above and -32,768,
+                   slice_dear                    then every cost at 511 with all four lanes written at once,
+                                                 for the largest block rates (1,458,176 on the 32x32 lane)
+``tables``         slice_frame_a,          6.6   256 writes with ``tbl_we`` low change nothing, a change of
+                   slice_frame_b,                frame writes only the words that differ, writes to lanes 0
+                   slice_mixed                   and 2 alone leave lanes 1 and 3 as they were, then back to
+                                                 frame 0
+``source_gaps``    slice_scans,            22.4  senders drop valid in 30% of cycles and pause for 5 to 60
+                   slice_trim_blocks
+``core_reset``     slice_frame_a           7.6   ``rst_n`` for 1 to 3 cycles in mid-traffic, twice with words
+                                                 caught under a hold, the tables written again and the
+                                                 streams played from their first words
+``hold_pulses``    slice_workload,         10.2  holds of 1 to 12 cycles at random while every stream runs
+                   slice_trim_workload           with gaps in 10% of cycles
+=================  ======================  ====  ============================================================
 
 Slice checks in every run
 ~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -275,6 +287,9 @@
   the runs with holds during play.
 - ``scan_en`` and ``scan_in`` stay low. Scan is checked by the scan shift
   simulation of the layout.
+- Blocks that end in zeros meet a hold only in the ``hold_pulses`` and
+  ``catches`` runs. The blocks of ``slice_holds`` end in a nonzero level, so
+  no level buffer is filled with blocks that end in zeros.
 
 Mutants
 -------
@@ -290,11 +305,13 @@
 The slice's draw runs the slice testbench (``signoff run
 signoff/rate_slice.toml --only lock,design,bench,coverage,mutants``). It
 catches 30 of the 30 mutants drawn over all modules and 17 of the 20 in
-control logic, and the runs cover 100% of the slice's lines (360) and
-branches (213). Of the four mutants that survived the top-level testbench,
-bit 2 of the 4x4 level FIFO's ``count`` held at 0 is now caught, because a
-held 4x4 lane takes up to 19 levels. The three below survive. With each one
-applied, the values of every block rate stay right.
+control logic, and the runs cover 100% of the slice's lines (360) and branches
+(213). On the RTL of release 1.2, with the trailing-zero change, the runs
+cover all 376 lines and 217 branches, and the draws give the same result with
+the same three survivors. Of the four mutants that survived the top-level
+testbench, bit 2 of the 4x4 level FIFO's ``count`` held at 0 is now caught,
+because a held 4x4 lane takes up to 19 levels. The three below survive. With
+each one applied, the values of every block rate stay right.
 
 In ``rtl/lane_level_buffer.sv``, ``head_valid`` held at 0 in ``head_valid &&
 read_pointer[1:0] != 2'd3`` (``move_keep``) of the 32x32 lane. On a pop the
@@ -339,7 +356,9 @@
 b264a5c, against sign-off's bar of 26, and the draw in control logic 19 of 20.
 The first four mutants below survive the draw over all modules, and the last
 one the draw in control logic. None of them can be caught at the ports by a
-check that follows the interface specification, for the reasons given.
+check that follows the interface specification, for the reasons given. The RTL
+of release 1.2, with the trailing-zero change, gives the same draws with the
+same survivors.
 
 The draw over all modules also holds the expansion clock gate's reset term. In
 ``rtl/table_unit.sv`` the gate has ``.enable (expand_clock | !rst_n)``. With
@@ -413,7 +432,7 @@
 in every run. After a hold each stream may be refused for one cycle in all, as
 the interface specification states, and never otherwise once in service. On
 this RTL the ``fields`` run sees 153 such refusals on all sixteen streams and
-the ``expansion`` run 12 on nine streams, each of a single cycle, and both
+the ``expansion`` run 13 on ten streams, each of a single cycle, and both
 runs print these counts. With the ingress stage's ready rule changed to
 ``stored_next <= 3'd1``, which refuses for two cycles, both runs fail on the
 check, as the bench without it did not.
@@ -437,6 +456,9 @@
   edges late would pass.
 - The 18-cycle rate latency is held only in the ``isolated`` run, and the
   lane occupancy only in the ``workload`` run, by sign-off's goals.
+- Blocks that end in zeros meet the hold of an EXPAND only in the refusals of
+  the ``expansion`` run, which play ``trim_short``. The aimed EXPANDs of
+  ``fields`` play ``holds``, whose blocks end in a nonzero level.
 
 Ingress stage testbench
 -----------------------
diff -ruN a/tb/rate_est_tb.sv b/tb/rate_est_tb.sv
--- a/tb/rate_est_tb.sv	2026-12-23 00:02:55.519373155 +0000
+++ b/tb/rate_est_tb.sv	2026-12-23 00:37:57.686171279 +0000
@@ -313,7 +313,7 @@
         int last_of_key [KEYS];
 
         case_name = name;
-        folder = {"tests/cases/", name};
+        folder = {"build/eco/tests/cases/", name};
         candidates = 0;
 
         if (!check_file({folder, "/counts.hex"}, 18)) begin
@@ -1164,39 +1164,52 @@
         play_case();
     endtask
 
-    task automatic run_workload();
+    // Lowest share of cycles with a transfer over the busy streams, in
+    // hundredths of a percent, or -1 if no stream moved
+    function automatic int lowest_share();
         int lowest;
-        int lowest_stream;
         int share;
-        power_up();
-        prepare_case("workload");
-        play_case();
-        lowest = 10001;
-        lowest_stream = -1;
+        lowest = -1;
         for (int s = 0; s < STREAMS; s++) begin
             if (transfer_count[s] > 0) begin
                 share = int'((longint'(transfer_count[s]) * 10000) / (last_transfer[s] - first_transfer[s] + 1));
-                $display("INFO stream %0d: %0d words in %0d cycles", s, transfer_count[s],
+                $display("INFO case %s stream %0d: %0d words in %0d cycles", case_name, s, transfer_count[s],
                          last_transfer[s] - first_transfer[s] + 1);
-                if (share < lowest) begin
+                if (lowest < 0 || share < lowest)
                     lowest = share;
-                    lowest_stream = s;
-                end
             end
         end
-        if (lowest_stream < 0)
-            fail("no stream transferred a word");
-        else
+        if (lowest < 0)
+            fail($sformatf("case %s: no stream transferred a word", case_name));
+        return lowest;
+    endfunction
+
+    task automatic run_workload();
+        int lowest;
+        int trailing;
+        power_up();
+        prepare_case("workload");
+        play_case();
+        lowest = lowest_share();
+
+        prepare_case("trim_workload");
+        play_case();
+        trailing = lowest_share();
+        if (lowest >= 0 && trailing >= 0) begin
+            $display("INFO lowest occupancy %0d.%02d%% in workload, %0d.%02d%% in trim_workload", lowest / 100,
+                     lowest % 100, trailing / 100, trailing % 100);
+            if (trailing < lowest)
+                lowest = trailing;
             $display("FIGURE lane_occupancy_pct %0d.%02d", lowest / 100, lowest % 100);
+        end
     endtask
 
-    task automatic run_isolated();
-        power_up();
-        load_case("isolated");
+    task automatic play_isolated(input string name);
+        load_case(name);
         for (int s = 0; s < STREAMS; s++)
             for (int p = 1; p < stream_count[s]; p++)
                 if (stream_cid[s * MAX_WORDS + p] < stream_cid[s * MAX_WORDS + p - 1])
-                    fail($sformatf("case isolated: stream %0d goes back to candidate %0d at word %0d", s,
+                    fail($sformatf("case %s: stream %0d goes back to candidate %0d at word %0d", name, s,
                                    stream_cid[s * MAX_WORDS + p], p));
         load_tables(case_frame);
         expand_ok(case_frame);
@@ -1204,10 +1217,21 @@
         play_case();
         isolated_mode = 0;
         if (max_latency < 0)
-            fail("no latency measured");
-        else
-            $display("FIGURE rate_latency_cycles %0d", max_latency);
-        $display("INFO largest latency from candidate %0d", max_latency_candidate);
+            fail($sformatf("case %s: no latency measured", name));
+        $display("INFO case %s: largest latency %0d cycles, from candidate %0d", name, max_latency,
+                 max_latency_candidate);
+    endtask
+
+    task automatic run_isolated();
+        int latency;
+        power_up();
+        play_isolated("isolated");
+        latency = max_latency;
+        play_isolated("trim_isolated");
+        if (max_latency > latency)
+            latency = max_latency;
+        if (latency >= 0)
+            $display("FIGURE rate_latency_cycles %0d", latency);
     endtask
 
     task automatic run_backpressure();
@@ -1232,10 +1256,20 @@
                  turn_counted, turn_most);
     endtask
 
+    task automatic run_neighbours();
+        run_plain("neighbours");
+        prepare_case("trim_neighbours");
+        play_case();
+        prepare_case("trim_blocks");
+        play_case();
+    endtask
+
     task automatic run_source_gaps();
         gap_percent = 30;
         ready_mode = READY_RANDOM;
         run_plain("neighbours");
+        prepare_case("trim_blocks");
+        play_case();
         gap_percent = 0;
         ready_mode = READY_HIGH;
     endtask
@@ -1299,6 +1333,8 @@
     task automatic run_eob_one();
         strict_ready = 1;
         run_plain("eob_one");
+        prepare_case("trim_short");
+        play_case();
         strict_ready = 0;
     endtask
 
@@ -1357,6 +1393,19 @@
         wait_play_done();
         expect_status(3'b010, 3'b111);
 
+        // The same with blocks that end in zeros
+        load_case("trim_short");
+        if (case_frame != 0)
+            fail("case trim_short does not use frame 0");
+        arm_play();
+        clk_cycles(30);
+        for (int i = 0; i < 3; i++) begin
+            expand(1, 1'b0, waits);
+            clk_cycles(5 + 11 * i);
+        end
+        wait_play_done();
+        expect_status(3'b010, 3'b111);
+
         // Frame 1 between candidates
         expand_ok(1);
         load_case("frame_b");
@@ -1906,7 +1955,7 @@
             "workload": run_workload();
             "isolated": run_isolated();
             "backpressure": run_backpressure();
-            "neighbours": run_plain("neighbours");
+            "neighbours": run_neighbours();
             "source_gaps": run_source_gaps();
             "maxlevels": run_maxlevels();
             "expansion": run_expansion();
diff -ruN a/tb/rate_slice_tb.sv b/tb/rate_slice_tb.sv
--- a/tb/rate_slice_tb.sv	2026-12-23 00:02:55.519484784 +0000
+++ b/tb/rate_slice_tb.sv	2026-12-23 00:37:57.685613966 +0000
@@ -191,7 +191,7 @@
         logic [31:0] rate;
 
         case_name = name;
-        folder = {"tests/cases/", name};
+        folder = {"build/eco/tests/cases/", name};
         for (int l = 0; l < LANES; l++) begin
             position[l] = 0;
             settled[l] = 0;
@@ -658,22 +658,34 @@
         play_case();
     endtask
 
-    task automatic run_workload();
+    // Lowest share of cycles with a transfer, in hundredths of a percent
+    function automatic int lowest_share();
         int lowest;
-        int lowest_lane;
         int share;
-        run_plain("slice_workload");
         lowest = 10001;
-        lowest_lane = -1;
         for (int l = 0; l < LANES; l++) begin
             share = int'((longint'(transfer_count[l]) * 10000) / (last_transfer[l] - first_transfer[l] + 1));
-            $display("INFO lane %0d: %0d words in %0d cycles", l, transfer_count[l],
+            $display("INFO case %s lane %0d: %0d words in %0d cycles", case_name, l, transfer_count[l],
                      last_transfer[l] - first_transfer[l] + 1);
-            if (share < lowest) begin
+            if (share < lowest)
                 lowest = share;
-                lowest_lane = l;
-            end
         end
+        return lowest;
+    endfunction
+
+    task automatic run_workload();
+        int lowest;
+        int trailing;
+        run_plain("slice_workload");
+        lowest = lowest_share();
+
+        prepare_case("slice_trim_workload", 1'b1);
+        play_case();
+        trailing = lowest_share();
+        $display("INFO lowest occupancy %0d.%02d%% in slice_workload, %0d.%02d%% in slice_trim_workload",
+                 lowest / 100, lowest % 100, trailing / 100, trailing % 100);
+        if (trailing < lowest)
+            lowest = trailing;
         $display("FIGURE lane_occupancy_pct %0d.%02d", lowest / 100, lowest % 100);
     endtask
 
@@ -781,6 +793,15 @@
         for (int episode = 0; episode < 4; episode++)
             stop_inside_block();
         wait_play_done(400);
+
+        // short blocks that end in zeros
+        prepare_case("slice_trim_short", 1'b1);
+        arm_play();
+        for (int episode = 0; episode < 16; episode++) begin
+            clk_cycles($urandom_range(30));
+            catch_words(9);
+        end
+        wait_play_done(400);
         $display("INFO longest refusal after a hold, per lane: %0d %0d %0d %0d", release_worst[0], release_worst[1],
                  release_worst[2], release_worst[3]);
     endtask
@@ -840,6 +861,16 @@
         wait_play_done(400);
     endtask
 
+    task automatic run_scans();
+        run_plain("slice_scans");
+        prepare_case("slice_trim_blocks", 1'b1);
+        play_case();
+        prepare_case("slice_trim_neighbours", 1'b1);
+        play_case();
+        prepare_case("slice_trim_short", 1'b1);
+        play_case();
+    endtask
+
     task automatic run_maxlevels();
         run_plain("slice_maxlevels");
         prepare_case("slice_dear", 1'b1);
@@ -872,6 +903,8 @@
         gap_percent = 30;
         prepare_case("slice_scans", 1'b0);
         play_case();
+        prepare_case("slice_trim_blocks", 1'b1);
+        play_case();
         gap_percent = 0;
     endtask
 
@@ -915,10 +948,8 @@
     endtask
 
     // Short holds at random while every stream runs with gaps
-    task automatic run_hold_pulses();
-        power_up();
-        gap_percent = 10;
-        prepare_case("slice_workload", 1'b0);
+    task automatic play_hold_pulses(input string name);
+        prepare_case(name, 1'b1);
         arm_play();
         while (!play_done()) begin
             clk_cycles($urandom_range(60, 1));
@@ -927,6 +958,13 @@
             release_hold();
         end
         wait_play_done(400);
+    endtask
+
+    task automatic run_hold_pulses();
+        power_up();
+        gap_percent = 10;
+        play_hold_pulses("slice_workload");
+        play_hold_pulses("slice_trim_workload");
         gap_percent = 0;
     endtask
 
@@ -980,7 +1018,7 @@
             "holds": run_holds();
             "catches": run_catches();
             "idle": run_idle();
-            "scans": run_plain("slice_scans");
+            "scans": run_scans();
             "maxlevels": run_maxlevels();
             "tables": run_tables();
             "source_gaps": run_source_gaps();
