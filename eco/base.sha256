6f9b9dd71255376d942e8f040580ba0bd8ac492985f337aba7f2584287a6c8f1  build/caf_slice/final.def
c9e4816211976f2f8e66f71e3496659db48d953e3f92c10b87c12b78a6f80d4f  build/kluang_caf/final.def
