fecb68683d5bfabdaeb4fffaa4a8673a594cfd3f6f63648849744cd5627d342d  build/ilf/final.def
