--- a/model/qm_ref_model.sv
+++ b/model/qm_ref_model.sv
@@ -248,6 +248,15 @@
       return "";
     endfunction
 
+    // a free of a cell that the bench knows to be free and not claimed, dropped as code 6
+    function string release_unclaimed(int cell_id);
+      if (state[cell_id] != CELL_FREE) begin
+        return $sformatf("bench freed cell 0x%04h as free and unclaimed while %s", cell_id, state[cell_id].name());
+      end
+      events[bank_of(cell_id)][6]++;
+      return "";
+    endfunction
+
     // registers
 
     static function register_e decode(logic [11:0] addr, output int bank, output int code, output int q);
--- a/tb/qm_slice_tb.sv
+++ b/tb/qm_slice_tb.sv
@@ -177,6 +177,12 @@
   int     stale_sent = 0;
   longint stale_cycle = 0;
 
+  // frees of cells that are free and not claimed, and the words of the first and latest offer of each bank
+  int     unclaimed_pending [int];
+  int     unclaimed_frees = 0;
+  int     first_word [8];
+  int     front_word [8];
+
   // dequeue requests in flight, by cycle modulo 8
   typedef struct packed {
     logic [LANES-1:0]              valid;
@@ -340,6 +346,11 @@
     end
     lane_offered = '0;
     lane_taken = '0;
+    unclaimed_pending.delete();
+    for (int b = 0; b < 8; b++) begin
+      first_word[b] = -1;
+      front_word[b] = -1;
+    end
     for (int b = 0; b < 8; b++) begin
       order_buffer[b].delete();
       offer_count[b] = 0;
@@ -561,6 +572,10 @@
         end
         lane_bank[i] = bank;
         lane_since[i] = cycle;
+        if (first_word[bank] < 0) begin
+          first_word[bank] = slice_model::state_word_of(cell_id);
+        end
+        front_word[bank] = slice_model::state_word_of(cell_id);
         message = model.offer(cell_id);
         if (message != "") begin
           fail($sformatf("allocate lane %0d: %s", i, message));
@@ -744,7 +759,17 @@
     end
     for (int i = 0; i < LANES; i++) begin
       if (free_drive.valid[i]) begin
-        string message = model.release_copy(int'(free_drive.cell_id[i]));
+        int cell_id = int'(free_drive.cell_id[i]);
+        string message;
+        if (unclaimed_pending.exists(cell_id)) begin
+          message = model.release_unclaimed(cell_id);
+          unclaimed_pending[cell_id] = unclaimed_pending[cell_id] - 1;
+          if (unclaimed_pending[cell_id] == 0) begin
+            unclaimed_pending.delete(cell_id);
+          end
+        end else begin
+          message = model.release_copy(cell_id);
+        end
         if (message != "") begin
           fail($sformatf("free lane %0d: %s", i, message));
         end
@@ -1390,7 +1415,8 @@
   endtask
 
   // all banks, or a run of banks that starts with the seed
-  task automatic check_events(int banks = 8);
+  task automatic check_events(int banks = 8, string when = "");
+    string prefix = (when == "") ? "" : {when, ", "};
     for (int k = 0; k < banks; k++) begin
       int b = (banks == 8) ? k : (seed * 2 + k) % 8;
       logic [31:0] count [8];
@@ -1400,7 +1426,7 @@
         int waits;
         apb_read(slice_model::event_address(b, c), count[c], error, waits);
         if (error) begin
-          fail($sformatf("read of EVENT[%0d][%0d] ended with pslverr", b, c));
+          fail($sformatf("%sread of EVENT[%0d][%0d] ended with pslverr", prefix, b, c));
         end
       end
       // a cell that the writer gave back while the counters were read moves them: read again
@@ -1410,12 +1436,12 @@
         continue;
       end
       if (count[1] + count[2] !== 32'(model.events[b][1])) begin
-        fail($sformatf("bank %0d: EVENT codes 1 and 2 sum to %0d, expected %0d last frees",
-                       b, count[1] + count[2], model.events[b][1]));
+        fail($sformatf("%sbank %0d: EVENT codes 1 and 2 sum to %0d, expected %0d last frees",
+                       prefix, b, count[1] + count[2], model.events[b][1]));
       end
       for (int c = 3; c < 8; c++) begin
         if (count[c] !== 32'(model.events[b][c])) begin
-          fail($sformatf("bank %0d: EVENT code %0d is %0d, expected %0d", b, c, count[c], model.events[b][c]));
+          fail($sformatf("%sbank %0d: EVENT code %0d is %0d, expected %0d", prefix, b, c, count[c], model.events[b][c]));
         end
       end
     end
@@ -1578,6 +1604,138 @@
     end
   endtask
 
+  // a cell of the bank half a sweep ahead of every word that its refills can have reached since
+  // the reset, which holds only while no cell has been freed. Up to 48 claimed cells are not yet
+  // offered, so with at most 8 words between the first and the latest offer the cell is out of
+  // reach even if every refill claimed a single cell.
+  function automatic int unclaimed_cell(int bank);
+    int span = (front_word[bank] - first_word[bank] + 128) % 128;
+    int word = (front_word[bank] + 64) % 128;
+    int cell_id = bank * 2048 + word * 16 + pick(0, 15);
+    if (first_word[bank] < 0 || span > 8 || model.state[cell_id] != CELL_FREE) begin
+      fail($sformatf("bank %0d offered cells of words %0d to %0d since the reset, so no free cell is known to be unclaimed",
+                     bank, first_word[bank], front_word[bank]));
+      return -1;
+    end
+    return cell_id;
+  endfunction
+
+  // frees for the readers to send in the next cycle
+  function automatic void free_now(int cell_id, bit unclaimed = 1'b0);
+    pending_free_t item;
+    item.cell_id = cell_id;
+    item.due = cycle;
+    pending_free.push_back(item);
+    if (unclaimed) begin
+      unclaimed_pending[cell_id] = unclaimed_pending.exists(cell_id) ? unclaimed_pending[cell_id] + 1 : 1;
+      unclaimed_frees++;
+    end
+  endfunction
+
+  function automatic int take_held(int bank);
+    foreach (held[i]) begin
+      if (slice_model::bank_of(held[i]) == bank) begin
+        int cell_id = held[i];
+        held.delete(i);
+        return cell_id;
+      end
+    end
+    return held.pop_front();
+  endfunction
+
+  // frees of cells that are free and not claimed, which every bank drops and reports as code 6:
+  // cells far ahead of the refills, alone and beside other traffic, and cells just returned
+  task automatic test_unclaimed_frees();
+    int banks [$];
+    int cells [8];
+    int returned [$];
+    logic [31:0] recycled_before [$];
+    int q_side = pick(0, 31);
+    int waited = 0;
+    int again = 0;
+    collect(48);
+    tick(64);
+    for (int b = 0; b < 8; b++) begin
+      banks.push_back(b);
+      cells[b] = unclaimed_cell(b);
+      if (cells[b] < 0) begin
+        return;
+      end
+    end
+    banks.shuffle();
+
+    // four banks at once
+    for (int k = 0; k < 4; k++) begin
+      free_now(cells[banks[k]], 1'b1);
+    end
+    quiesce(8);
+
+    // three beside returns, an enqueue and a dequeue
+    script_packets(q_side, 4, 4, 4);
+    wait_scripts();
+    free_now(cells[banks[4]], 1'b1);
+    free_now(cells[banks[4]] ^ 1, 1'b1);
+    free_now(cells[banks[5]], 1'b1);
+    free_now(take_held(banks[4]));
+    for (int k = 0; k < 4; k++) begin
+      free_now(held.pop_front());
+    end
+    script_packets(q_side, 4, 4, 4);
+    deq_script.push_back(one_request(pick(0, 7), q_side));
+    wait_scripts();
+    while (model.length(q_side) > 0 && waited < 400) begin
+      if (deq_script.size() < 2) begin
+        deq_script.push_back(one_request(pick(0, 7), q_side));
+      end
+      tick();
+      waited++;
+    end
+    deq_script.delete();
+    if (model.length(q_side) > 0) begin
+      fail($sformatf("queue %0d still holds %0d cells beside the frees of free cells", q_side, model.length(q_side)));
+    end
+    quiesce(8);
+
+    // one cell twice in a cycle
+    free_now(cells[banks[6]], 1'b1);
+    free_now(cells[banks[6]], 1'b1);
+    quiesce();
+
+    // a second free of a cell that the writer returned. It is sent only where the bank's code 2
+    // did not move, because a recycled cell is claimed.
+    returned.push_back(take_held(banks[7]));
+    returned.push_back(take_held(banks[0]));
+    foreach (returned[k]) begin
+      logic [31:0] count;
+      bit error;
+      int waits;
+      apb_read(slice_model::event_address(slice_model::bank_of(returned[k]), 2), count, error, waits);
+      recycled_before.push_back(count);
+    end
+    foreach (returned[k]) begin
+      free_now(returned[k]);
+    end
+    quiesce();
+    foreach (returned[k]) begin
+      logic [31:0] count;
+      bit error;
+      int waits;
+      apb_read(slice_model::event_address(slice_model::bank_of(returned[k]), 2), count, error, waits);
+      if (!error && count === recycled_before[k]) begin
+        free_now(returned[k], 1'b1);
+        again++;
+      end
+    end
+    quiesce();
+
+    $display("unclaimed frees: %0d frees of free cells, %0d of them after a return, queue %0d beside them",
+             unclaimed_frees, again, q_side);
+    if (again == 0) begin
+      fail("both returned cells were recycled, so no cell was freed a second time");
+    end
+    check_events(8, "after frees of free cells");
+  endtask
+
   task automatic test_deq_loop();
     int q = pick(0, 31);
     int count = 120;
@@ -1585,6 +1743,7 @@
     real mean = 0.0;
     real rate;
     int waited = 0;
+    test_unclaimed_frees();
     collect(count);
     script_packets(q, count, 8, 5);
     wait_scripts();
