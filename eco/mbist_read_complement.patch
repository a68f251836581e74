Release 1.6: a memory BIST read drives the complement of the word that it
expects on the SRAM's data pins, so that a write enable stuck at 1 writes a
word that the compare refuses (design review R62). Applied by make to a copy
of the RTL in build/eco_rtl before it reads the file list; the RTL of
release 1.5 stays as it is.

--- a/rtl/apg_mbist_collar.sv
+++ b/rtl/apg_mbist_collar.sv
@@ -46,7 +46,9 @@
   assign memory_read = access.read & ~test_hold;
   assign memory_write = access.write & ~test_hold;
   assign memory_address = access.address;
-  assign memory_data = access_background ^ {WIDTH{access.polarity}};
+  // A read drives the complement of the word it expects, so that a write
+  // enable stuck at 1 writes a word that the compare refuses
+  assign memory_data = access_background ^ {WIDTH{access.polarity ^ access.read}};
   assign memory_mask = access.mask_element ? access_alternate : '1;
 
   // READ DATA
