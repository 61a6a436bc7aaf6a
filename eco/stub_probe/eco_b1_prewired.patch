--- eco_b1.tcl
+++ eco_b1.tcl
@@ -120,7 +120,8 @@
     }
     set net [$iterm getNet]
     if {[$mterm getIoType] eq "OUTPUT"} {
-      if {$kind ne "flop" && $net ne "NULL"} {
+      # A prewired output keeps a net of its own with the stub and nothing else on it.
+      if {$kind ne "flop" && $net ne "NULL" && ([$net getITermCount] != 1 || [$net getBTermCount] != 0)} {
         set free 0
       }
     } elseif {[$mterm getName] in {D A A1 A2 B B1 B2} && $net ne $low} {
@@ -197,10 +198,18 @@
 }
 
 proc gate {cluster kind output args} {
-  global block
+  global block changed
   set inst [take $cluster $kind]
-  set net [odb::dbNet_create $block $output]
-  attach $inst Y $net
+  set prewired [[$inst findITerm Y] getNet]
+  if {$prewired ne "NULL"} {
+    $prewired setDoNotTouch 0
+    $prewired rename $output
+    set net $prewired
+    dict set changed $output $net
+  } else {
+    set net [odb::dbNet_create $block $output]
+    attach $inst Y $net
+  }
   foreach {pin source} $args {
     attach $inst $pin $source
   }
