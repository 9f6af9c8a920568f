diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -100,7 +100,7 @@
 [223:192]  flow_tag     from the request
 [191:190]  reserved
 [189:187]  passes       passes taken, 1 to 4
-[186:184]  ttype        type of the final target, 0 or 4 to 7
+[186:184]  ttype        type of the final target, 0, 4, 6 or 7
 [183:176]  table        table of the last pass
 [175:168]  encap_index  encapsulation index of the final target
 [167:128]  next_hop     next-hop fields of the final target
@@ -131,7 +131,7 @@
 1     NO_ROUTE     no prefix matched and no default, or the target entry is not valid
 2     PASS_LIMIT   pass 4 ended on a peering, transit-gateway or endpoint target
 3     REVISIT      the next table is the table of this pass or of an earlier one
-4     BLACKHOLE    target type 5 (respin only, a next hop in the base)
+4     BLACKHOLE    the target has type 5
 ====  ===========  ======================================================================
 
 The lookup and the contents of the table entries are specified in doc/specification.rst, sections
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -243,7 +243,8 @@
 ------------
 
 The target memory holds 64-bit entries in the format below. Types 0 to 3 are next hop, peering,
-transit gateway and endpoint. Types 4 to 7 are reserved and resolve as a next hop.
+transit gateway and endpoint, and type 5 is a blackhole. Types 4, 6 and 7 are reserved and
+resolve as a next hop.
 
 ========  ===========  ==================================================
 Bits      Field        Meaning
@@ -367,8 +368,9 @@
 The pass end applies the rules below in order.
 
 1. No route. The request is final with status ``REASON_NO_ROUTE`` (1).
-2. Type 0, or 4 to 7. The request is final as a next hop with status 0.
-3. Type 1, 2 or 3. If this was pass 4, the request is final with status ``REASON_PASS_LIMIT`` (2).
+2. Type 5. The request is final with status ``REASON_BLACKHOLE`` (4).
+3. Type 0, 4, 6 or 7. The request is final as a next hop with status 0.
+4. Type 1, 2 or 3. If this was pass 4, the request is final with status ``REASON_PASS_LIMIT`` (2).
    Else, if ``next_table`` is the table of this pass or of any earlier pass (the original table
    included), the request is final with status ``REASON_REVISIT`` (3). Else the pass recirculates
    with ``table = next_table`` and the pass count raised by one.
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -13,7 +13,8 @@
 
 import throughput
 from rru_model import (EVENT_BITS, EXPECTED_BITS, MEM_ENCAP, MEM_ROOT, MEM_TARGET, REQUEST_BITS,
-                       STREAM_RESULT, TABLE_WRITE_BITS, Event, Memories, ModelError,
+                       REASON_BLACKHOLE, STREAM_RESULT, TABLE_WRITE_BITS, TYPE_BLACKHOLE, Event,
+                       Memories, ModelError,
                        Node, Request, Route, RootHalf, TableBuilder, TableTooDeep, TableWrite,
                        Target, expected_word, ipv4, ipv6, mask, pack_root, resolve, resolve_routes,
                        root_half_of, route, run_requests)
@@ -390,6 +391,49 @@
     return Case("exceptions", builder, builder.take_writes(), requests)
 
 
+# ------------------------------------------------------------- blackhole
+def blackhole():
+    """Type 5 and the other reserved types found on each of passes 1 to 4.
+
+    Region (passes, type) of each family links the first passes - 1 tables
+    in turn, and the next one holds a target of that type.
+    """
+    rng = random.Random(11)
+    builder = TableBuilder()
+    encap_indices = add_encap(rng, builder, 3)
+    table_ids = (61, 62, 63, 64)
+    routes = {table_id: [] for table_id in table_ids}
+    regions = []
+    for v6 in (False, True):
+        for passes in range(1, 5):
+            for ttype in (TYPE_BLACKHOLE, 4, 6, 7):
+                number = 16 * passes + ttype
+                if v6:
+                    prefix, length = ipv6(f"2001:db8:{number:x}::"), 48
+                else:
+                    prefix, length = ipv4(f"10.{number}.0.0"), 16
+                for place in range(passes - 1):
+                    routes[table_ids[place]].append(Route(v6, prefix, length, link(rng, table_ids[place + 1])))
+                target = next_hop(rng, encap_indices, ttype)
+                routes[table_ids[passes - 1]].append(Route(v6, prefix, length, target))
+                regions.append((Route(v6, prefix, length, None), passes, ttype))
+    for table_id, items in routes.items():
+        builder.add_table(table_id, items)
+
+    handles = Handles(rng)
+    requests = []
+    for item, passes, ttype in regions:
+        for _ in range(3):
+            request = handles.request(table_ids[0], item.v6, inside(rng, item))
+            want = (REASON_BLACKHOLE if ttype == TYPE_BLACKHOLE else 0, passes)
+            if outcome(builder.memories, request) != want:
+                raise CaseError(f"blackhole: region of type {ttype} after {passes} passes gives "
+                                f"{outcome(builder.memories, request)}")
+            requests.append(request)
+    rng.shuffle(requests)
+    return Case("blackhole", builder, builder.take_writes(), requests)
+
+
 # ----------------------------------------------------------------- walks
 def nested_routes(rng, v6, bases, count, max_length, target):
     width = 128 if v6 else 32
@@ -825,6 +869,7 @@
     "apb_reset": lambda: reset_case("apb_reset", 22),
     "short_core_reset": lambda: reset_case("short_core_reset", 23),
     "grant_limit": grant_limit,
+    "blackhole": blackhole,
 }
 
 
diff -ruN a/model/rru_model.py b/model/rru_model.py
--- a/model/rru_model.py
+++ b/model/rru_model.py
@@ -24,11 +24,13 @@
 REASON_NO_ROUTE   = 1
 REASON_PASS_LIMIT = 2
 REASON_REVISIT    = 3
+REASON_BLACKHOLE  = 4
 
-TYPE_NEXT_HOP = 0
-TYPE_PEERING  = 1
-TYPE_TRANSIT  = 2
-TYPE_ENDPOINT = 3
+TYPE_NEXT_HOP  = 0
+TYPE_PEERING   = 1
+TYPE_TRANSIT   = 2
+TYPE_ENDPOINT  = 3
+TYPE_BLACKHOLE = 5
 
 STREAM_EXCEPTION = 0
 STREAM_RESULT    = 1
@@ -395,6 +397,8 @@
                       next_hop=target.next_hop)
         if not target.valid:
             return ResultEntry(REASON_NO_ROUTE, number - 1, table, **fields)
+        if target.ttype == TYPE_BLACKHOLE:
+            return ResultEntry(REASON_BLACKHOLE, number - 1, table, **fields)
         if target.ttype == TYPE_NEXT_HOP or target.ttype >= 4:
             return ResultEntry(0, number - 1, table, **fields)
         if number == PASS_LIMIT:
@@ -522,6 +526,8 @@
         if best is None or not best.target.valid:
             return REASON_NO_ROUTE, number, table, best and best.target
         target = best.target
+        if target.ttype == TYPE_BLACKHOLE:
+            return REASON_BLACKHOLE, number, table, target
         if target.ttype == TYPE_NEXT_HOP or target.ttype >= 4:
             return 0, number, table, target
         if number == PASS_LIMIT:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,7 @@
 
 import make_cases
 import throughput
-from rru_model import (MEM_ROOT, MEM_TARGET, REASON_NO_ROUTE, REASON_PASS_LIMIT,
+from rru_model import (MEM_ROOT, MEM_TARGET, REASON_BLACKHOLE, REASON_NO_ROUTE, REASON_PASS_LIMIT,
                        REASON_REVISIT, ContextEntry, Memories, Node, Request, ResultEntry, RootHalf,
                        Route, TableBuilder, Target, UnwrittenRead, exception_word, ipv4, ipv6,
                        key_bit, key_of, longest_match, mask, pack_root, resolve, respond,
@@ -139,6 +139,7 @@
         self.assertEqual(int(codes["REASON_NO_ROUTE"]), REASON_NO_ROUTE)
         self.assertEqual(int(codes["REASON_PASS_LIMIT"]), REASON_PASS_LIMIT)
         self.assertEqual(int(codes["REASON_REVISIT"]), REASON_REVISIT)
+        self.assertEqual(int(codes["REASON_BLACKHOLE"]), REASON_BLACKHOLE)
 
 
 # ------------------------------------------------------------ hand walks
@@ -209,11 +210,14 @@
         def link(table_id):
             return Target(ttype=1, next_table=table_id, encap_index=9)
 
+        reserved = [route(f"10.8.{ttype}.0/24", Target(ttype=ttype, encap_index=2))
+                    for ttype in (4, 6, 7)]
         builder.add_table(1, [route("10.1.0.0/16", link(2)), route("10.2.0.0/16", link(2)),
                               route("10.3.0.0/16", link(1)), route("10.5.0.0/16", Target(ttype=5, encap_index=2)),
-                              route("10.6.0.0/16", Target(valid=False))])
+                              route("10.6.0.0/16", Target(valid=False)),
+                              route("10.7.0.0/16", link(3))] + reserved)
         builder.add_table(2, [route("10.1.0.0/16", link(3)), route("10.2.0.0/16", link(1))])
-        builder.add_table(3, [route("10.1.0.0/16", link(4))])
+        builder.add_table(3, [route("10.1.0.0/16", link(4)), route("10.7.0.0/16", Target(ttype=5))])
         builder.add_table(4, [route("10.1.0.0/16", link(1)), route("0.0.0.0/0", hop)])
         self.memories = builder.memories
 
@@ -230,11 +234,19 @@
     def test_revisit_of_own_table(self):
         self.assertEqual(self.outcome("10.3.0.1"), (REASON_REVISIT, 1, 1))
 
-    def test_reserved_type_resolves_as_next_hop(self):
-        entry = resolve(self.memories, 1, False, ipv4("10.5.0.1"))
-        self.assertEqual((entry.status, entry.ttype, entry.passes), (0, 5, 1))
+    def test_blackhole_is_an_exception(self):
+        self.assertEqual(self.outcome("10.5.0.1"), (REASON_BLACKHOLE, 1, 1))
+        self.assertEqual(self.outcome("10.7.0.1"), (REASON_BLACKHOLE, 2, 3))
         stream, word = respond(self.memories, Request(1, False, ipv4("10.5.0.1"), 3, 4))
-        self.assertEqual((stream, word & mask(128)), (1, 0xE))
+        self.assertEqual((stream, word), (0, exception_word(Request(1, False, 0, 3, 4),
+                                                           ResultEntry(REASON_BLACKHOLE, 0, 1))))
+
+    def test_other_reserved_types_resolve_as_next_hop(self):
+        for ttype in (4, 6, 7):
+            entry = resolve(self.memories, 1, False, ipv4(f"10.8.{ttype}.1"))
+            self.assertEqual((entry.status, entry.ttype, entry.passes), (0, ttype, 1))
+            stream, word = respond(self.memories, Request(1, False, ipv4(f"10.8.{ttype}.1"), 3, 4))
+            self.assertEqual((stream, word & mask(128)), (1, 0xE))
 
     def test_invalid_target_and_no_route(self):
         self.assertEqual(self.outcome("10.6.0.1"), (REASON_NO_ROUTE, 1, 1))
diff -ruN a/rtl/rru_pass_end.sv b/rtl/rru_pass_end.sv
--- a/rtl/rru_pass_end.sv
+++ b/rtl/rru_pass_end.sv
@@ -42,13 +42,15 @@
   // ==========================================================================
 
   logic       redirect;
+  logic       blackhole;
   logic       last_pass;
   logic       revisit;
   logic       recirculate;
   logic       finish;
   logic [2:0] status;
 
-  assign redirect = in_target_valid && !in_ttype[2] && (in_ttype[1:0] != 2'd0);
+  assign redirect  = in_target_valid && !in_ttype[2] && (in_ttype[1:0] != 2'd0);
+  assign blackhole = in_target_valid && (in_ttype == TYPE_BLACKHOLE);
 
   assign last_pass = (in_pass_m1 == 2'd3);
 
@@ -59,7 +61,10 @@
   assign recirculate = in_valid && redirect && !last_pass && !revisit;
   assign finish      = in_valid && !recirculate;
 
+  // A blackhole differs from a next hop in status bit 2 alone, which spare
+  // gates drive in the respin.
   assign status = !in_target_valid ? REASON_NO_ROUTE[2:0] :
+                  blackhole        ? REASON_BLACKHOLE[2:0] :
                   !redirect        ? 3'd0 :
                   last_pass        ? REASON_PASS_LIMIT[2:0] :
                                      REASON_REVISIT[2:0];
diff -ruN a/rtl/rru_pkg.sv b/rtl/rru_pkg.sv
--- a/rtl/rru_pkg.sv
+++ b/rtl/rru_pkg.sv
@@ -46,13 +46,14 @@
   localparam logic [3:0] REASON_NO_ROUTE   = 4'd1;
   localparam logic [3:0] REASON_PASS_LIMIT = 4'd2;
   localparam logic [3:0] REASON_REVISIT    = 4'd3;
-  localparam logic [3:0] REASON_BLACKHOLE  = 4'd4;  // respin only
+  localparam logic [3:0] REASON_BLACKHOLE  = 4'd4;
 
   // ------------------------------------------------------ target types
-  localparam logic [2:0] TYPE_NEXT_HOP = 3'd0;
-  localparam logic [2:0] TYPE_PEERING  = 3'd1;
-  localparam logic [2:0] TYPE_TRANSIT  = 3'd2;
-  localparam logic [2:0] TYPE_ENDPOINT = 3'd3;
+  localparam logic [2:0] TYPE_NEXT_HOP  = 3'd0;
+  localparam logic [2:0] TYPE_PEERING   = 3'd1;
+  localparam logic [2:0] TYPE_TRANSIT   = 3'd2;
+  localparam logic [2:0] TYPE_ENDPOINT  = 3'd3;
+  localparam logic [2:0] TYPE_BLACKHOLE = 3'd5;
 
   // --------------------------------------------------- memory selects
   localparam logic [3:0] MEM_ROOT   = 4'd0;
diff -ruN a/tb/gelada_rru_tb.sv b/tb/gelada_rru_tb.sv
--- a/tb/gelada_rru_tb.sv
+++ b/tb/gelada_rru_tb.sv
@@ -2400,10 +2400,67 @@
     check_counters("after the grant boundary runs");
   endtask
 
+  // -------------------------------------------------------- blackhole
+  // Type 5 found on each of passes 1 to 4 leaves as an exception with
+  // reason 4, and types 4, 6 and 7 still leave as results. Every word is
+  // checked against the case, and the case must hold each kind.
+  task automatic run_blackhole();
+    int           base;
+    int           count;
+    int           passes;
+    int           kind;
+    int           found [4][1:4];   // blackholes, then types 4, 6 and 7
+    logic [256:0] word;
+
+    set_pclk(2.0);
+    load_tables();
+    set_pclk(10.0);
+    base = plan_count;
+    plan_add_case_repeated(600);
+    count = plan_count - base;
+    watchdog_cycles = cycle + 60 * count + 50_000;
+    set_source(SOURCE_RANDOM, 20, 4);
+    set_sink(1'b1, 70, 0, 0, 0);
+    set_sink(1'b0, 70, 0, 0, 0);
+    run_case_plan(base, count, 60 * count);
+
+    for (int k = 0; k < 4; k++)
+      for (int p = 1; p <= 4; p++)
+        found[k][p] = 0;
+    for (int i = base; i < plan_count; i++) begin
+      word   = plan_exp[i];
+      passes = int'(passes_of(word));
+      kind   = -1;
+      if (word[256] === STREAM_EXC && word[EXC_REASON_LSB +: 4] == REASON_BLACKHOLE)
+        kind = 0;
+      else if (word[256] === STREAM_RES)
+        case (word[RES_TYPE_LSB +: 3])
+          3'd4: kind = 1;
+          3'd6: kind = 2;
+          3'd7: kind = 3;
+          default: kind = -1;
+        endcase
+      if (kind >= 0 && passes >= 1 && passes <= 4)
+        found[kind][passes]++;
+    end
+    for (int p = 1; p <= 4; p++) begin
+      if (found[0][p] == 0)
+        fail($sformatf("no blackhole exception after %0d passes", p));
+      for (int k = 1; k < 4; k++)
+        if (found[k][p] == 0)
+          fail($sformatf("no result of type %0d after %0d passes", (k == 1) ? 4 : k + 4, p));
+    end
+    note($sformatf("blackhole exceptions after 1 to 4 passes: %0d, %0d, %0d, %0d", found[0][1], found[0][2],
+                   found[0][3], found[0][4]));
+    check_counters("after the blackhole requests");
+  endtask
+
   // The respin's tests one after another
   task automatic run_respin();
     run_grant_limit();
     run_grant_boundary();
+    load_case("blackhole");
+    run_blackhole();
   endtask
 
   // ====================================================================
@@ -2415,6 +2472,7 @@
       "table_writes", "core_reset", "apb_reset", "short_core_reset": return test;
       "walk_pairs", "test_mode": return "walks";
       "grant_limit", "grant_boundary", "respin": return "grant_limit";
+      "blackhole": return test;
       default: return "";
     endcase
   endfunction
@@ -2472,6 +2530,7 @@
       "grant_limit":      run_grant_limit();
       "grant_boundary":   run_grant_boundary();
       "respin":           run_respin();
+      "blackhole":        run_blackhole();
       default:            fail("no run");
     endcase
 
diff -ruN a/tests/cases/blackhole/expected.hex b/tests/cases/blackhole/expected.hex
--- a/tests/cases/blackhole/expected.hex
+++ b/tests/cases/blackhole/expected.hex
@@ -0,0 +1,98 @@
+// generated by model/make_cases.py
+00000000000000000000000000000000000000000000000000000000000000060
+10000d0cde52281061e3f6104bfbd7d1479cb9e86830c71c2cdcc69292f45e678
+100002e9d1a3592c52440614fbb01ea7579cb9e86830c71c2cdcc69292f45e678
+10000d2be765f823e0c3dee3ea2f7647a244caf9c4dabb4817253edc618187993
+1000025aa0e4a47b02440614fbb01ea7579cb9e86830c71c2cdcc69292f45e678
+10000bb792f8775ce1f3fe716563e9bed2fa91425cb0088539d2c67eda13ffe79
+100001cc430ab3fea0c3dee980ab8ab67244caf9c4dabb4817253edc618187993
+10000fe311ba6f42d2440e7651dd377bf2fa91425cb0088539d2c67eda13ffe79
+1000057840fdeac1c163eeeaf3253b562244caf9c4dabb4817253edc618187993
+100005e420b2b52e41c3fe7f5111b8aaa2fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000033f4d531deaf812c
+000000000000000000000000000000000000000000000000033f4d31d6b24db6f
+1000019f95dfa4a1d173ee7ff6822a6b22fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000023e4e30a7fa867c9
+10000761f09a1e33a1e3f6104bfbd7d1479cb9e86830c71c2cdcc69292f45e678
+000000000000000000000000000000000000000000000000013d47e756feefae9
+10000d5d4ef819d84264061642ff3600779cb9e86830c71c2cdcc69292f45e678
+1000055d6e9be73f3173ee7ff6822a6b22fa91425cb0088539d2c67eda13ffe79
+10000f861511f4bd8173ee71a0c2282662fa91425cb0088539d2c67eda13ffe79
+1000068ad92ae37eb0f3deea69d95847e244caf9c4dabb4817253edc618187993
+100004b554cd2967b0e3de773f6fa5db82fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000044043f7db94d1f7c
+10000ba4477f7b9ee2440614fbb01ea7579cb9e86830c71c2cdcc69292f45e678
+100003ac8dbac1e200e3de773f6fa5db82fa91425cb0088539d2c67eda13ffe79
+10000ba32b23290d72740e74bd48dd9f32fa91425cb0088539d2c67eda13ffe79
+10000edfe6b31f7a7143eeeb93fdf2348244caf9c4dabb4817253edc618187993
+100000764472607791f3fe716563e9bed2fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000033f41761591b02f3
+00000000000000000000000000000000000000000000000004404c7c7f14f912a
+10000dda4a243532b1f3fe79287efda6b2fa91425cb0088539d2c67eda13ffe79
+10000035a57ddb6702740e74bd48dd9f32fa91425cb0088539d2c67eda13ffe79
+10000416e4e72767b163eeeaf3253b562244caf9c4dabb4817253edc618187993
+100008094ed0568c2143ee7705387f6132fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000023e4b34790d145d6
+10000c1bd54cec78c173ee7ff6822a6b22fa91425cb0088539d2c67eda13ffe79
+10000ab331c5eec041e3fe7fa601e5b452fa91425cb0088539d2c67eda13ffe79
+100004aeb568e8b112740e70392a383282fa91425cb0088539d2c67eda13ffe79
+10000548bf1baebbb0e3dee5f5e617f8e244caf9c4dabb4817253edc618187993
+000000000000000000000000000000000000000000000000013d4cc49c6a045cf
+100007f9dc235e36a1f3fe79287efda6b2fa91425cb0088539d2c67eda13ffe79
+100003627e1671e8e173ee71a0c2282662fa91425cb0088539d2c67eda13ffe79
+10000e4c7dc544bcf163eee7f4b4d8474244caf9c4dabb4817253edc618187993
+10000156a99639d69143ee7705387f6132fa91425cb0088539d2c67eda13ffe79
+100009ab2cab357621c3fe7f5111b8aaa2fa91425cb0088539d2c67eda13ffe79
+10000a3805bf10e0f0f3de7f520918fa72fa91425cb0088539d2c67eda13ffe79
+10000b10f0d7342851e3fe7fa601e5b452fa91425cb0088539d2c67eda13ffe79
+00000000000000000000000000000000000000000000000004404b270762f8bbe
+1000070329b736b8e1e3f6104bfbd7d1479cb9e86830c71c2cdcc69292f45e678
+100009905f7a88577163eeeaf3253b562244caf9c4dabb4817253edc618187993
+10000bfdbbc9a9c132640ee21b4251188244caf9c4dabb4817253edc618187993
+000000000000000000000000000000000000000000000000013d42153dcc72ed7
+100008adf4581bc0a2740e70392a383282fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000013d495275a4b80f5
+000000000000000000000000000000000000000000000000023e4a3905a1d7738
+100002fe811bbf0da2640ee21b4251188244caf9c4dabb4817253edc618187993
+100000cfcd20c181e0c3dee980ab8ab67244caf9c4dabb4817253edc618187993
+000000000000000000000000000000000000000000000000013d4720d889b3d97
+000000000000000000000000000000000000000000000000033f470bb19d0e575
+10000ab7769c5f8c80c3dee3ea2f7647a244caf9c4dabb4817253edc618187993
+1000055fe294640e80c3dee980ab8ab67244caf9c4dabb4817253edc618187993
+00000000000000000000000000000000000000000000000004404ade09287fdd5
+1000041b6bdddac802740e74bd48dd9f32fa91425cb0088539d2c67eda13ffe79
+100009d78ab4aae212740e70392a383282fa91425cb0088539d2c67eda13ffe79
+10000e18da1e2aacb1c3f617a3a782ebb79cb9e86830c71c2cdcc69292f45e678
+100003d78dc8f3f3d143eeeb93fdf2348244caf9c4dabb4817253edc618187993
+10000abbac267fb480f3deea69d95847e244caf9c4dabb4817253edc618187993
+100001200fa43305d163eee7f4b4d8474244caf9c4dabb4817253edc618187993
+000000000000000000000000000000000000000000000000023e4b31f5f75e15a
+000000000000000000000000000000000000000000000000044043a115559df83
+10000f75b874fae3f1c3fe7f5111b8aaa2fa91425cb0088539d2c67eda13ffe79
+1000026d9a363123c0c3dee3ea2f7647a244caf9c4dabb4817253edc618187993
+10000ef7f842b1fd12640ee21b4251188244caf9c4dabb4817253edc618187993
+1000009d5f3de3f0e1f3fe716563e9bed2fa91425cb0088539d2c67eda13ffe79
+10000dc4d9fe5521a264061642ff3600779cb9e86830c71c2cdcc69292f45e678
+10000101729dd501d1e3fe7fa601e5b452fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000044044b465438fa41
+10000a7ac0688caf60e3dee5f5e617f8e244caf9c4dabb4817253edc618187993
+10000fb0ced4e93320f3de7f520918fa72fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000033f48be8e16f8bcd
+10000fb2f65d4417f1f3fe79287efda6b2fa91425cb0088539d2c67eda13ffe79
+100007a45acd618d50f3de7f520918fa72fa91425cb0088539d2c67eda13ffe79
+100008dc683eaa9ca0f3deea69d95847e244caf9c4dabb4817253edc618187993
+10000828f0f94a2580e3de773f6fa5db82fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000023e4a7707c6dd8ae
+10000a69e2d9f94ea2440e7651dd377bf2fa91425cb0088539d2c67eda13ffe79
+1000031d434eed798173ee71a0c2282662fa91425cb0088539d2c67eda13ffe79
+100004496ed9c72a00e3dee5f5e617f8e244caf9c4dabb4817253edc618187993
+100007dad6a0941dd2440e7651dd377bf2fa91425cb0088539d2c67eda13ffe79
+10000671f18db07e5143eeeb93fdf2348244caf9c4dabb4817253edc618187993
+000000000000000000000000000000000000000000000000023e431e6d5bd3cc7
+10000f35ad183846f143ee7705387f6132fa91425cb0088539d2c67eda13ffe79
+000000000000000000000000000000000000000000000000033f4ef1ed15589f4
+1000096929104aae2163eee7f4b4d8474244caf9c4dabb4817253edc618187993
+10000a6afd63497fd1c3f617a3a782ebb79cb9e86830c71c2cdcc69292f45e678
+000000000000000000000000000000000000000000000000013d47df492ec1034
+10000f3cd44db43581c3f617a3a782ebb79cb9e86830c71c2cdcc69292f45e678
+10000e06ebfb2a1a0264061642ff3600779cb9e86830c71c2cdcc69292f45e678
diff -ruN a/tests/cases/blackhole/requests.hex b/tests/cases/blackhole/requests.hex
--- a/tests/cases/blackhole/requests.hex
+++ b/tests/cases/blackhole/requests.hex
@@ -0,0 +1,98 @@
+// generated by model/make_cases.py
+000000000000000000000000000000000000000000000060
+01a19b3de522810620010db80036dd48e07a76a972c4605e
+005d3b3d1a3592c520010db80044b8b8094c47dd4689bd24
+01a57d3d765f823e20010db80014ce9efaf6b00622d149ac
+004b553d0e4a47b020010db8004490430dea063c9b96104a
+0176f23d2f8775ce0000000000000000000000000a37975a
+0039883d30ab3fea0000000000000000000000000a140627
+01fc623d1ba6f42d0000000000000000000000000a4485fe
+00af093d0fdeac1c20010db800265cb5f2580a0bd8f13480
+00bc843d0b2b52e40000000000000000000000000a34bc57
+0102583dd531deaf0000000000000000000000000a353692
+01b6df3dd31d6b2420010db800357c35b561887a6081dbe5
+0033f23d5dfa4a1d0000000000000000000000000a27f593
+00cf923de30a7fa80000000000000000000000000a253ec7
+00ec3f3d09a1e33a20010db80036d14440e5d11c1e5a28c3
+01f5d23d7e756fee0000000000000000000000000a152cb3
+01aba83def819d840000000000000000000000000a460d78
+00abac3de9be73f30000000000000000000000000a27d698
+01f0c33d511f4bd820010db80027898be827e9815b2da496
+00d15a3d92ae37eb0000000000000000000000000a175e52
+0096aa3d4cd2967b0000000000000000000000000a169c23
+003ef83d3f7db94d0000000000000000000000000a45da16
+0174893d77f7b9ee20010db80044d019c5d66836beba43c8
+0075903ddbac1e200000000000000000000000000a16198c
+0174643db23290d70000000000000000000000000a47cb7b
+01dbfd3d6b31f7a720010db80024be5e5c82deaead3737af
+000ec83d472607790000000000000000000000000a374725
+0005e63d1761591b0000000000000000000000000a35d202
+0122543dc7c7f14f0000000000000000000000000a45a231
+01bb493da243532b20010db800371a700794225d997bb615
+0006b43d57ddb6700000000000000000000000000a47f42e
+0082dd3d4e72767b20010db800265e6483258cbb0801f4df
+0101283ded0568c20000000000000000000000000a245876
+008bac3db34790d10000000000000000000000000a2552fc
+01837a3d54cec78c0000000000000000000000000a276cc1
+0156663d1c5eec040000000000000000000000000a360e9b
+0095d73d568e8b1120010db8004743ede1c328e7087c1b13
+00a9173df1baebbb20010db80016afb192607cd95fe823c7
+008b9e3dcc49c6a00000000000000000000000000a1539de
+00ff3b3dc235e36a20010db8003703d8b6699457535e6259
+006c4f3de1671e8e20010db800278282d59d50f7d9053a22
+01c98e3ddc544bcf0000000000000000000000000a2699b3
+002ad43d99639d690000000000000000000000000a2402c1
+0135643dcab357620000000000000000000000000a348d19
+0147013d5bf10e0f20010db80017517da50a36d8c70a41a2
+01621e3d0d7342850000000000000000000000000a36e14a
+01177c3db270762f0000000000000000000000000a45b1f3
+00e0653d9b736b8e20010db800367f60d7ffb8790854ae6d
+01320b3df7a8857720010db800262c7f3370dc3c4c848033
+017fb73dbc9a9c1320010db80046298b6cec5f61433a8c3d
+005dae3d2153dcc70000000000000000000000000a150210
+0115bf3d4581bc0a20010db80047cc778649c02f2f2fe3f7
+0101eb3d95275a4b20010db80015121e3a5a7320a3ca87d2
+00ee713da3905a1d20010db8002525755f58dd843ba2a3d0
+005fd13d11bbf0da20010db80046e524f67a27ed36d97e47
+0019f83dd20c181e0000000000000000000000000a1493c2
+007b2f3d720d889b20010db80015d83251e1fe551ecf9986
+01caeb3d70bb19d020010db80035bb3d3b435d05999d72f4
+0156ef3d69c5f8c820010db80014557de156c2bfdd2954cb
+00abfc3d294640e80000000000000000000000000a145f68
+01fbab3dade0928720010db8004572d5b5b5e3b781631b3c
+00836c3dbdddac800000000000000000000000000a47507f
+013af13dab4aae2120010db800471eebfe9dffd0a78c33c2
+01c31b3da1e2aacb20010db8003475ac2411c234b860fc13
+007af13ddc8f3f3d20010db8002478b7988e4b3c8c6fa998
+0157743dc267fb480000000000000000000000000a17daf0
+0024003dfa43305d0000000000000000000000000a263305
+01c2b53db31f5f7520010db80025a7c8060940b06757cb81
+01bf073d3a11555920010db80045f517f2c4783ae6a731f3
+01eeb63d874fae3f0000000000000000000000000a34852e
+004db33da363123c20010db800143fb96c853ffb352336a7
+01deff3d842b1fd120010db8004688b05b5185fbd7ff0278
+0013aa3df3de3f0e0000000000000000000000000a37ba71
+01b89a3d9fe5521a0000000000000000000000000a468c6a
+00202e3d29dd501d0000000000000000000000000a368bb9
+01f4833d4b46543820010db80045321b37369a026ef1d850
+014f593d0688caf620010db80016a3e0f91d89db44a1ffb1
+01f6193ded4e933220010db80017fe0f5e14e86bad6a8746
+01179a3d8be8e16f0000000000000000000000000a3520a8
+01f65f3d65d4417f20010db8003711c2469a6eff2924b3c6
+00f48b3dacd618d520010db8001710e39ba48bdfaa8bf5c2
+011b8c3d83eaa9ca0000000000000000000000000a175b58
+01051e3d0f94a2580000000000000000000000000a16752c
+01b15c3da7707c6d0000000000000000000000000a25d185
+014d3c3d2d9f94ea0000000000000000000000000a442665
+0063a93d34eed79820010db80027d31c3c1b4ae2f012e6db
+00892d3ded9c72a020010db80016bd9fc963e0a1251a2d34
+00fb5a3d6a0941dd0000000000000000000000000a440ae7
+00ce3f3d18db07e520010db80024b93c49b28870c10e6454
+00798f3d31e6d5bd20010db8002501cbf66192ef277bd3eb
+01e6b43dd183846f0000000000000000000000000a24ba15
+0113e93def1ed15520010db80035e134f682ba29093f757d
+012d243d9104aae20000000000000000000000000a26d6ab
+014d5f3dd63497fd20010db80034600ee7cda3e45dcbf8df
+0020693d7df492ec20010db800155b4c6e4ee7977024f583
+01e79b3d44db435820010db80034861706e8fbec7ce13341
+01c0dc3dbfb2a1a00000000000000000000000000a46c4d5
diff -ruN a/tests/cases/blackhole/tables.hex b/tests/cases/blackhole/tables.hex
--- a/tests/cases/blackhole/tables.hex
+++ b/tests/cases/blackhole/tables.hex
@@ -0,0 +1,115 @@
+// generated by model/make_cases.py
+00000000000000000000000000000000071
+a6179cb9e86830c71c2cdcc69292f45e678
+ae72fa91425cb0088539d2c67eda13ffe79
+aee244caf9c4dabb4817253edc618187993
+90000000000000000000cb1ee980ab8ab67
+90100000000000000000d17eee3cf44dd3f
+90200000000000000000efbe773f6fa5db8
+90300000000000000000fa7eea69d95847e
+9040000000000000000093ee1993deffa38
+9050000000000000000093e9fd403d71684
+90600000000000000000b3ed784320094ea
+9070000000000000000093ea97515c1d2df
+9080000000000000000093e11c4902a174f
+90900000000000000000b3efed7ee82ec3f
+90a0000000000000000093ed800af5570ee
+90b00000000000000000b3e65126b77730f
+90c00000000000000000a3e2d8fae9ca08b
+90d00000000000000000a3e55f603e0d681
+90e00000000000000000a3efd00367e5d6d
+90f00000000000000000b3ea41993b3a3d9
+91000000000000000000c35ee3ea2f7647a
+91100000000000000000d62611713041452
+91200000000000000000e03ee5f5e617f8e
+91300000000000000000f9fe7f520918fa7
+9140000000000000000093e4f3ae88e752f
+91500000000000000000b3e7b93d5157e9d
+9160000000000000000093e28a1bd4aeab0
+91700000000000000000a3ee19a7b862eac
+91800000000000000000b3e7d854b1e943e
+9190000000000000000093e09f68329c05b
+91a00000000000000000b3ea79dda36e0d6
+91b0000000000000000093e447269534048
+91c0000000000000000093e795be903aefa
+91d0000000000000000093e17235cb58b8e
+91e00000000000000000a3e2212ffd5e6d8
+91f00000000000000000a3e5aaf15bdc39d
+92000000000000000000c07e7705387f613
+92100000000000000000d8761090f3ebdd3
+92200000000000000000e3bee7f4b4d8474
+92300000000000000000fa7e7ff6822a6b2
+9240000000000000000093f66d81b98fbe4
+9250000000000000000093fb5504105cca7
+9260000000000000000093f35e9ed52a241
+92700000000000000000b3fa1c732d03fdd
+9280000000000000000093f723082450164
+92900000000000000000a3fc21eec3fbf4d
+92a00000000000000000a3fddf9f88ece64
+92b0000000000000000093ffd362577c1ec
+92c00000000000000000cd1eeb93fdf2348
+92d00000000000000000d22e7a02ecdcc0a
+92e00000000000000000ef0eeaf3253b562
+92f00000000000000000f14e71a0c228266
+9300000000000000000093fedfab869135c
+93100000000000000000a3f3db4bd65693b
+93200000000000000000b3f123647bc7548
+9330000000000000000093f0f2d0beddb07
+93400000000000000000b3f4f08f6782941
+93500000000000000000a3ffba854ba1e74
+9360000000000000000093f735e8bcce7cd
+93700000000000000000a3fe6df13e222b8
+93800000000000000000c4ae7f5111b8aaa
+93900000000000000000dc26149834c687a
+93a00000000000000000e0de7fa601e5b45
+93b00000000000000000face716563e9bed
+93c00000000000000000b40c46b21870f0b
+93d000000000000000009403f19b4ff00ae
+93e00000000000000000b404de2ff769e37
+93f00000000000000000a4042c5027385c9
+94000000000000000000c11617a3a782ebb
+94100000000000000000d64e7d26bba8d21
+94200000000000000000eea6104bfbd7d14
+94300000000000000000f48e79287efda6b
+944000000000000000009409913a2dcfd24
+94500000000000000000b40b095859dcac8
+94600000000000000000b400befe6733cb8
+94700000000000000000a40f107ca604e28
+94800000000000000000ca4e7651dd377bf
+94900000000000000000d0261cc77064c2c
+94a00000000000000000e0561642ff36007
+94b00000000000000000f9ce74bd48dd9f3
+94c00000000000000000c7b614fbb01ea75
+94d00000000000000000df26108970216fc
+94e00000000000000000ebcee21b4251188
+94f00000000000000000fdde70392a38328
+200000003c0000003800000000000000003
+201001003c0000003800000000000000003
+202002003c0000003800000000000000003
+203003003c0000003800000000000000003
+204004003c0000003800000000000000003
+205005003c0000003800000000000000003
+206006003c0000003800000000000000003
+207007003c0000003800000000000000003
+208008003c0000003800000000000000003
+209009003c0000003800000000000000003
+20a00a003c0000003800000000000000003
+20b00b003c0000003800000000000000003
+20c00c003c0000003800000000000000003
+20d00d003c0000003800000000000000003
+20e00e003c0000003800000000000000003
+20f00f003c0000003800000000000000003
+210010003c0000003800000000000000003
+211011003c0000003800000000000000003
+10000000000000aa40a0000000000000013
+10100000000200aa420010db80000000053
+10200000000400a840a0000000000000013
+10300000000580a8420010db80000000053
+10400000000700a040a0000000000000013
+10500000000800a0420010db80000000053
+106012003c00000030a440000000000001d
+107013003c000000320010db8004400005d
+03d00000000000000000000000300000001
+03e00000000000000000000000700000005
+03f00000000000000000000000b00000009
+04000000000000000000000000f0000000d
diff -ruN a/tests/cases/exceptions/expected.hex b/tests/cases/exceptions/expected.hex
--- a/tests/cases/exceptions/expected.hex
+++ b/tests/cases/exceptions/expected.hex
@@ -1,15 +1,15 @@
 // generated by model/make_cases.py
 000000000000000000000000000000000000000000000000000000000000000d2
 000000000000000000000000000000000000000000000000020c12600ea229aa7
-100006f4c3d80dae4150cb7f73266aa3b7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000020c43d80dae46f4c
 000000000000000000000000000000000000000000000000010d1a416f8210b46
 000000000000000000000000000000000000000000000000010d1cd51dc3210d0
 000000000000000000000000000000000000000000000000010c18866d63dcdac
 000000000000000000000000000000000000000000000000010b1a2d0220fb8b3
 000000000000000000000000000000000000000000000000010e12767e0bd2191
 000000000000000000000000000000000000000000000000020c3a4bdad25df42
-1000053a3a48b1d410d0cb7f73266aa3b7814e8a25f2dd97f1cfb10f62827688d
-100007a07b6194504150c0e504a0fe75df17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000010c4a48b1d4153a3
+000000000000000000000000000000000000000000000000020c4b61945047a07
 000000000000000000000000000000000000000000000000010e14094ecb843bf
 000000000000000000000000000000000000000000000000020b30bbd86586730
 000000000000000000000000000000000000000000000000040b2dffa4a4f7b2b
@@ -31,14 +31,14 @@
 10000aee73bd2966e0c0b825c0585a01ce6a16a3b0d464138a62332553fc1ea36
 10000edc29f825b87200f0efbf5cae3bff17fd374c6a5387777330bdbd7210dff
 000000000000000000000000000000000000000000000000020d3097b7f5dc4b2
-100000e369c9f5b52150c0e504a0fe75df17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000020c49c9f5b520e36
 000000000000000000000000000000000000000000000000020c33a03d38d102a
 000000000000000000000000000000000000000000000000010e119eff908095d
 000000000000000000000000000000000000000000000000040e23715980fea90
 000000000000000000000000000000000000000000000000010e1a20de9592804
 000000000000000000000000000000000000000000000000010d17c564209a86e
 000000000000000000000000000000000000000000000000020c15696e5898171
-10000be9b3b31e06a0d0c0e504a0fe75df17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000010c43b31e06abe9b
 100000d7d6fe49f3d200f0efbf5cae3bff17fd374c6a5387777330bdbd7210dff
 10000dcdd914090c80c0b825c0585a01ce6a16a3b0d464138a62332553fc1ea36
 000000000000000000000000000000000000000000000000010b3f126dc7a8b0c
@@ -56,11 +56,11 @@
 1000058d95df225f5100fb734a02fdaa17814e8a25f2dd97f1cfb10f62827688d
 10000ac9088e61e9c0f0bb700960d5a8f7814e8a25f2dd97f1cfb10f62827688d
 000000000000000000000000000000000000000000000000010d137b7ef9eefd1
-10000e58934d3da430d0b0e25ef901b93f17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000010b434d3da43e589
 100005386c2a8ef0a180f0efbf5cae3bff17fd374c6a5387777330bdbd7210dff
 000000000000000000000000000000000000000000000000010c169860f101663
 000000000000000000000000000000000000000000000000010e15c97558f9f85
-10000c009fac756d80d0cb7f73266aa3b7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000010c4fac756d8c009
 000000000000000000000000000000000000000000000000020b385054b06d0ef
 000000000000000000000000000000000000000000000000010d1562ce1a33511
 000000000000000000000000000000000000000000000000010d1caf1d9c93596
@@ -72,20 +72,20 @@
 000000000000000000000000000000000000000000000000010d1c79c550c0b6d
 000000000000000000000000000000000000000000000000040b27964746034b2
 000000000000000000000000000000000000000000000000010d1306652c09d59
-1000005e9be730ea70d0bb756b52a43ab7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000010b4be730ea705e9
 000000000000000000000000000000000000000000000000010c1917b8f592310
 000000000000000000000000000000000000000000000000040d28f8bb9535c39
-1000038be2a3bed0a150c0e504a0fe75df17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000020c42a3bed0a38be
 000000000000000000000000000000000000000000000000010d1b45ba39e6e92
 000000000000000000000000000000000000000000000000010c1bbf0e1cef399
 000000000000000000000000000000000000000000000000020c119c7a8572e65
-10000ace4a88add8d150cb7f73266aa3b7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000020c4a88add8dace4
 000000000000000000000000000000000000000000000000011216ccf608df58e
 000000000000000000000000000000000000000000000000010e1066da899f9e6
-1000048dd7ec303b50d0cb7f73266aa3b7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000010c47ec303b548dd
 000000000000000000000000000000000000000000000000010b1d1b18ce7b402
 000000000000000000000000000000000000000000000000011037d24e81f1458
-1000083365119a9a60d0b0e25ef901b93f17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000010b45119a9a68336
 000000000000000000000000000000000000000000000000020b3157db52d2b9e
 000000000000000000000000000000000000000000000000020c39d127dd93cd6
 00000000000000000000000000000000000000000000000001111f9a6d7327d4f
@@ -102,7 +102,7 @@
 0000000000000000000000000000000000000000000000000111185d311491956
 1000079ba4492bebc180f0efbf5cae3bff17fd374c6a5387777330bdbd7210dff
 000000000000000000000000000000000000000000000000010e162dcfc1abd4e
-1000094c06cbd51b60d0bb756b52a43ab7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000010b46cbd51b694c0
 000000000000000000000000000000000000000000000000040b2560e35bf1829
 000000000000000000000000000000000000000000000000010d17bb80959148c
 000000000000000000000000000000000000000000000000030d3c215820ddbc7
@@ -110,7 +110,7 @@
 000000000000000000000000000000000000000000000000010b17c6e400e1e71
 000000000000000000000000000000000000000000000000040d2ba196c8b9fbd
 000000000000000000000000000000000000000000000000010b1ffa511d398fe
-100003ecc64484a8a0d0bb756b52a43ab7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000010b464484a8a3ecc
 000000000000000000000000000000000000000000000000020b3a3f2816739d5
 000000000000000000000000000000000000000000000000010b1712fa53f4afb
 1000035ab1e654a240f0bb700960d5a8f7814e8a25f2dd97f1cfb10f62827688d
@@ -143,15 +143,15 @@
 000000000000000000000000000000000000000000000000010e1357145bf4e72
 000000000000000000000000000000000000000000000000040e2cc488c9c999e
 000000000000000000000000000000000000000000000000010c1d4cbc90cdbdf
-10000d45240f173400d0c0e504a0fe75df17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000010c440f17340d452
 000000000000000000000000000000000000000000000000010c1e968a782307a
 100001aaa07b91ca00e0b0e4d54f46a69f17fd374c6a5387777330bdbd7210dff
 10000b58020af0c1a200f0efbf5cae3bff17fd374c6a5387777330bdbd7210dff
 000000000000000000000000000000000000000000000000030d3154deb0e3ea0
 000000000000000000000000000000000000000000000000020b35f068200218b
 000000000000000000000000000000000000000000000000010e10d1acb1dd7f6
-10000047839befe130d0c0e504a0fe75df17fd374c6a5387777330bdbd7210dff
-10000218601551e18150cb7f73266aa3b7814e8a25f2dd97f1cfb10f62827688d
+000000000000000000000000000000000000000000000000010c439befe130478
+000000000000000000000000000000000000000000000000020c401551e182186
 000000000000000000000000000000000000000000000000010d1b8402cab0986
 000000000000000000000000000000000000000000000000010b16447021d727d
 000000000000000000000000000000000000000000000000010d1452fde527c7a
@@ -174,7 +174,7 @@
 000000000000000000000000000000000000000000000000010d147b38926962a
 000000000000000000000000000000000000000000000000010e17327f42af7c8
 000000000000000000000000000000000000000000000000010d1a58acf84f7f1
-10000d83e66f58a930d0b0e25ef901b93f17fd374c6a5387777330bdbd7210dff
+000000000000000000000000000000000000000000000000010b466f58a93d83e
 10000367d9f0263490c0b825c0585a01ce6a16a3b0d464138a62332553fc1ea36
 000000000000000000000000000000000000000000000000010d1eea4cbbd010e
 000000000000000000000000000000000000000000000000010b17f42747ae54c
