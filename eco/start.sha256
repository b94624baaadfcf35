5de45638f5f0dc46eabf56bbff76859fd18d05d244f30a4005b86fc76e59f5f5  build/impulse_detector/final.def
88545ea9e8e3e71f6cae7c7c79f0112ed31721c15c5180d4415ddc6f6779ea38  build/impulse_detector/final.v
1f625ccddc5ea71e3879e2227248fc4a8a2969cd7a9113d13d30b1e72f5277ec  build/impulse_detector/final.odb
