# Port buffers and the placer's repair buffers come without supply connections until the final report
global_connect
