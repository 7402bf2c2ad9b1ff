Release 1.0's bank sources (commit 1e3c8fb) against the present rtl/, made by
git diff -R 1e3c8fb -- rtl/hn_bank_entry.sv. The bank's netlist is the
synthesis of these sources, changed by eco/bank_snoop_state.py.

diff --git b/rtl/hn_bank_entry.sv a/rtl/hn_bank_entry.sv
index 97a03c2..0af0c98 100644
--- b/rtl/hn_bank_entry.sv
+++ a/rtl/hn_bank_entry.sv
@@ -163,7 +163,6 @@ module hn_bank_entry
 
   // responses
   logic active;
-  logic state_allowed;
   logic snoop_response;
   logic expect_snoop;
   logic expect_compack;
@@ -173,10 +172,7 @@ module hn_bank_entry
   logic take_comp;
 
   assign active = valid && phase == PH_ACTIVE;
-  // The state must be one that the entry's snoop allows: no unique state for
-  // any of them, and a shared one only for SnpNotSharedDirtyFwd.
-  assign state_allowed = !rsp_resp[1] && (!rsp_resp[0] || (forward && entry_class == CLASS_READSHARED));
-  assign snoop_response = state_allowed && (rsp_opcode == RSP_SNPRESP || (forward && rsp_opcode == RSP_SNPRESPFWDED));
+  assign snoop_response = rsp_opcode == RSP_SNPRESP || (forward && rsp_opcode == RSP_SNPRESPFWDED);
   assign expect_snoop = snoop_response && snoop_count != '0;
   assign expect_compack = rsp_opcode == RSP_COMPACK && compack_wait;
   // The memory side's Comp for passed dirty data may overtake the snoop
