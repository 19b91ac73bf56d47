--- a/model/qm_ref_model.sv
+++ b/model/qm_ref_model.sv
@@ -248,11 +248,12 @@
       return "";
     endfunction
 
-    // a free of a cell that the bench knows to be free and not claimed, dropped without an event
+    // a free of a cell that the bench knows to be free and not claimed, dropped as code 6
     function string release_unclaimed(int cell_id);
       if (state[cell_id] != CELL_FREE) begin
         return $sformatf("bench freed cell 0x%04h as free and unclaimed while %s", cell_id, state[cell_id].name());
       end
+      events[bank_of(cell_id)][6]++;
       return "";
     endfunction
 
