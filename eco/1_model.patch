diff --git a/model/test_model.py b/model/test_model.py
index 4ca3040..7a2164c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -227,7 +227,7 @@ def bad_inputs_are_rejected():
 @test
 def case_files_are_current():
     cases = os.path.join(ROOT, "tests", "cases")
-    generated = make_cases.all_case_files()
+    generated = make_cases.all_case_files(model.ECO_RULE)
     # Other checks keep their own inputs beside these, so only folders with vectors are the model's.
     model_folders = [name for name in os.listdir(cases) if os.path.exists(os.path.join(cases, name, "vectors.hex"))]
     expect(sorted(model_folders), sorted(generated), "case folders")
