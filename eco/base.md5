2a30a2099aec3bac85e7486577b7e2c4  final.def
8262479ee6353bc33ab4ec2a7023c4c0  final.gds
