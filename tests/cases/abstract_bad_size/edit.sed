s/^  SIZE 91.8 BY 91.8 ;$/  SIZE 91.8 BY 92.88 ;/
