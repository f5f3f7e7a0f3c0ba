971bb696f3e18c9a935e85a39399e4951be8d69e93940e79a0a2993528670b58  final.def
7b827a3d23a8337eb95af52c026c74f6339ec4a2841f2c22dcb22e7c186c5382  final.v
