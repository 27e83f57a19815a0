# 16-channel derivative, top
