# ============================================================================
# release_1_6.md5 : final DEF digests of the release 1.6 changes
# ============================================================================
# A later metal-only fix of the shipped masks starts from these layouts, so
# the build of the change stops unless its final DEF has the digest of its
# grade below (run signoff_30).

1g00    05898320ee73fc42b30f2130c72384be
1g25    fef1c91218f78b31742d4d1451c5def5
