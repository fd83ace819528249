# Release 1.2's final layout, from its release run (commit 4dfda44), written by sha256sum
5c25fa3ba158c54345e9a24e38eb2c09e24ef52d438a7864a04ef11747378c0e  final.odb
fafd5ac99153bb1f3f63b5459a93f6ccbea421b2fde6dd610c1eee8e9b9868af  final.def
ec5d4440dfd747a4e0907bdb2895db31e169ed372706bf03a2b307d4e85e3b0c  final.v
