7216d7d111ac993ba08ff2b9fa42857617fa6d99ae8b2d415ae9cb66c25557a9  build/ilf/final.def
