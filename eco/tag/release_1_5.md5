# ============================================================================
# release_1_5.md5 : final DEF digests of the release 1.5 layouts
# ============================================================================
# The change of a grade starts only from a routed database whose final DEF
# has the digest of its grade below (run signoff_28).

1g00    dca654e9fa1d7f3d890c6f6f42e54cfc
1g25    fe15f75caff0ad0e6d772e722c895286
